# hand-off views of the eco revision, written by scripts/handoff_manifest.py (make handoff)
# file  bytes  run
hiz_slice.gds  34741900  slice-eco-1
hiz_slice.def  29824998  slice-eco-1
hiz_slice.v  3358088  slice-eco-1
hiz_slice_slow.spef  34367000  slice-eco-1
hiz_slice_fast.spef  34367000  slice-eco-1
hiz_top.gds  99626882  signoff-clean-5
hiz_top.def  56903926  signoff-clean-5
hiz_top.v  5880477  signoff-clean-5
hiz_top_slow.spef  54393800  signoff-clean-5
hiz_top_fast.spef  54393800  signoff-clean-5
