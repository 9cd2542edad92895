# hand-off views of the eco revision, written by scripts/handoff_manifest.py (make handoff)
# file  bytes  run
hiz_slice.gds  34741900  slice-eco-1
hiz_slice.def  29824998  slice-eco-1
hiz_slice.v  3358088  slice-eco-1
hiz_slice_slow.spef  34366997  slice-eco-1
hiz_slice_fast.spef  34366997  slice-eco-1
hiz_top.gds  99570140  signoff-clean-3
hiz_top.def  56888255  signoff-clean-3
hiz_top.v  5887743  signoff-clean-3
hiz_top_slow.spef  54349850  signoff-clean-3
hiz_top_fast.spef  54349850  signoff-clean-3
