release-1: release runs of the slice in both revisions
=====================================================

``signoff run --release`` was run on the two configurations whose
sign-off passes, on the files of commit bb7e954 (``signoff run
signoff/hiz_slice.toml --release -j 3`` and the same for
signoff/hiz_slice_eco.toml, side by side, 36 minutes each)::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hiz_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hiz_slice_eco: 31 passed; not applicable: antenna, levels, faults

Both reports carry ``release: true``, and the record group found every
main figure within its tolerance of runs/signoff.csv: setup +137.8 ps
and hold +17.3 ps at 960 MHz, setup +97.5 ps and hold +17.2 ps at
1.0 GHz.

Not run: ``--release`` on signoff/hiz_top.toml and
signoff/hiz_top_eco.toml. Sign-off's release bars any open item, and
both top configurations keep their IR items open as a fault of the
check (signoff/pending; runs/top-closure-5.rst, runs/top-eco-3.rst), so
such a run could not pass.
