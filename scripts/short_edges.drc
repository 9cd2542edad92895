# spacing at the short edges of M2 and M3 over a whole layout, as the kit's rules M1.S.2 to M1.S.5 give it
# for M1, M2 and M3. The flow's deck drops every tip-to-side gap and never pairs a tip of 24 to 36 nm with a
# shorter one, and sign-off runs it on a sample of windows. M1 lies inside the cells and is left to that deck.
source($input, $top_cell)
report("spacing at short edges", $report)
deep

# edge classes, the database grid being 0.25 nm
long_from = 0.0362
tip_from = 0.024

[["M2", 20, 21, 25], ["M3", 30, 25, 35]].each do |name, number, below, above|
  metal = input(number, 0).merged
  long = metal.edges.with_length(long_from, nil)

  # a pad that holds two or more cuts is part of a via array, as the supply grid draws them
  pads = metal.interacting(input(below, 0), 2) + metal.interacting(input(above, 0), 2)
  pad_tips = pads.edges.with_length(nil, long_from)
  wires = metal.not_interacting(pads)
  short = wires.edges.with_length(nil, long_from)
  wide_tip = metal.edges.with_length(tip_from, long_from)
  narrow_tip = metal.edges.with_length(nil, tip_from)

  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25nm")
  pad_tips.separation(long, 25.nm, projection).output("#{name}.S.2.array", "#{name}.S.2 at a pad of a via array : 25nm")
  wide_tip.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  narrow_tip.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  wide_tip.separation(narrow_tip, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm and the other < 24 nm : 31nm")
end
