# hand-off views of the eco revision, written by scripts/handoff_manifest.py (make handoff)
# file  bytes  run
hiz_slice.gds  34741900  slice-eco-1
hiz_slice.def  29824998  slice-eco-1
hiz_slice.v  3358088  slice-eco-1
hiz_slice_slow.spef  34366997  slice-eco-1
hiz_slice_fast.spef  34366997  slice-eco-1
