ECO: sign-off and release bars from a clean clone of commit 80db83d
=====================================================================

Run eco_14 signs off the ECO's database once more from a clean clone, now with the
equiv check's miss in signoff/pending and the four-state reset bench's copy reading
version 0x02 (both landed after run eco_11, whose clean-clone run failed one own
check there), and runs the release bars on the same database. Nothing in the design,
the layout or the sign-off configuration changed since run eco_11.

The runs
--------

- A clean clone of commit 80db83d, build/ empty, an empty HOME and a bare
  environment: ``make signoff SIGNOFF_FLAGS="--record -j 8"``, 116 minutes from
  07:31 to 09:27 UTC on 2026-12-23, sign-off 1.6d. It rebuilt run route_10's final
  DEF byte for byte (sha256 bef46f8b...), applied the ECO (final DEF sha256
  6292ff4c..., run eco_11's) and synthesized the patched RTL.
- ``make release SIGNOFF_FLAGS="-j 8"`` in the same clone, on the same database:
  56 minutes, from 09:28 UTC.
- ``.ci/run`` from a clean clone of commit 80db83d, an empty HOME, alone on the
  machine: ``27 passed, 0 failed`` (the new ``like-variants-bad`` among them) in 31
  minutes 37 seconds, with the ECO's final DEF (6292ff4c...) and run route_10's
  (bef46f8b...) rebuilt byte for byte.
- A clean clone of release 1.4's commit cdf7772, ``make final`` (pinned to cores
  8 to 14, eight threads, beside the first run's flow): run route_10's final DEF byte
  for byte (sha256 bef46f8b...) in 5 minutes. Release 1.4's commit still builds its
  own database.

Sign-off
--------

Verdict and the checks that the ECO's configuration judges::

    PASS  frozen       7 of 7 items passed, 534 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  lvs          12 of 12 items passed, 1328 s
    PASS  slack        75 of 75 items passed, 2331 s
    PASS  rtl          7 of 7 items passed, 2476 s
            note: not a full proof: 593 of 93866 compare points rest on 20000 random
            cycles (g_unit[0].u_beam_unit.product_i[0][3], ... and 590 more)
    PASS  gatesim      24 of 24 items passed, 4174 s
    PASS  mutants      2 of 2 items passed, 4421 s
    OPEN  equiv        5 of 6 items passed, 4599 s
            error registers: 258 of 29899 registers' next states are undecided:
            g_unit[0].u_beam_unit.product_i[0][3], ... and 253 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5299 s
            (ran 862 KLayout rules, the kit's extra rules among them)
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN dunajec_bf_eco (not signed off): 30 passed; open: equiv;
             not applicable: levels, faults, record

Every check passed but equiv, which the pending row holds open: 258 product
registers undecided, as in run eco_11. The frozen check was judged (0 changes of
ports, placement, clock tree, pins, pin order and outline; ``except`` matched),
with 13 cells added, 0 removed, 0 resized, 0 moved and 44 nets rerouted. The goals:
0 moved, 13 added (at most 100), 44 rerouted (at most 1,232), W 231.11 mW (at most
240) and clock 59.66 mW (at most 66). The worst setup-side slack at the slow corner,
over setup, output and recovery items: +0.170 ns (wide), +1.449 (narrow, an output),
+0.260 (shift, a recovery path), +14.355 (capture); hold +0.067 ns at the fast corner
in every mode; all as in run eco_11. ``--record`` wrote runs/signoff.csv with the figures of
run eco_11, unchanged byte for byte.

The project's own checks that ``make signoff`` runs after sign-off: ``15 passed, 0
failed`` (routed checks, floorplan and its bad input, clock insertion and its bad
input, gate copies' bad input, scan shift and its bad input, the four-state reset
runs of the patched RTL and of the ECO's netlist and their bad input, the
mode-switch run at four seeds and its bad input, the proof against the release RTL
failing at the patched points). Every damaged view failed its read-back (ten).

The release bars
----------------

``make release`` on the same database::

    PASS  frozen       7 of 7 items passed, 438 s
    PASS  drc          3 of 3 items passed, 2164 s
            note: the kit's extra rules were not run: this is a release of over
            10,000 cells
    PASS  rtl          7 of 7 items passed, 2852 s
    ERROR equiv        5 of 6 items passed, 2954 s
            error registers: 258 of 29899 registers' next states are undecided: ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dunajec_bf_eco (not signed off): 31 passed; failed: equiv;
             not applicable: levels, faults

Every bar passed but equiv, the record among them (18 of 18 figures within 2% of
runs/signoff.csv). Under the release bars a pending row holds nothing open, so the
listed miss fails the release, as in run eco_12.

What failed or went unchecked
-----------------------------

- Sign-off's equiv check: 258 product registers undecided, the listed miss (runs
  eco_11 to eco_13). So release 1.5 is not signed off: the verdict is OPEN, and the
  release bars, under which nothing may be open, fail on equiv.
- The release run leaves out the kit's extra DRC rules, as in runs eco_12 and
  route_10; this run's full sign-off ran them.
