Release database: the capture cycle as a sign-off mode
======================================================

Run route_9 is the flow of commit ec42630 and later (RTL of commit 0d64149, the
freeze). It adds a fourth sign-off mode, ``capture``, for the capture cycle of scan
test: ``scan_mode`` high, ``clk_scan`` on all three trees and ``scan_en`` free. The
layout flow is run route_8's, and its final DEF is run route_8's byte for byte.

Capture on run route_8
----------------------

Before any flow change, constraints/capture.sdc was written and run route_8's database
was timed in it by sign-off (``--only slack,constrained,exceptions,sdc,clocks`` with
its own ``--out``), at the slow, typical and fast corners. The mode holds
``scan_mode`` and the three resets, leaves ``scan_en`` free with the tester's window
of 5.0 to 12.0 ns after the mean scan arrival, applies the functional inputs in the
same window, and strobes every output with ``scan_out``. Every path under
``clk_scan`` is timed in one cycle with its hold check, and the SRAM reads in one cycle
too, since their two-cycle exceptions now name the core clocks. The slack check
passed in all four modes (75 of 75 items), so the capture cycle had no miss. Its
items in ``capture``::

    setup/capture/slow_1p08V_125C pass 15.888 ns, scan_en to u_weight_gen.u_model_ram.rdata_q[10]$_DFFE_PP_/SCE
    output_setup/capture/slow_1p08V_125C pass 26.9 ns, g_beam[1].u_code_gen.step_shadow[14]$_DFF_PN0_/Q to scan_out[4]
    hold/capture/slow_1p08V_125C pass 0.23792 ns, u_clock_reset.u_smp_reset.u_sync.stage1$_DFF_PN0_/Q to ...stage2
    setup/capture/fast_1p32V_m40C pass 17.829 ns, scan_lockup_0/Q to g_unit[1].u_lag_corr.g_lag[10].u_cell.accumulator_q[0][13]
    hold/capture/fast_1p32V_m40C pass 0.071823 ns, u_clock_reset.u_smp_reset.u_sync.stage1$_DFF_PN0_/Q to ...stage2
    output_hold/capture/fast_1p32V_m40C pass 5.2262 ns, u_ahb_slave.irq$_DFF_PN0_/Q to irq

The other checks of that run: clocks 26 of 26 and sdc 45 of 45 passed, constrained 33
of 33, and exceptions failed on the first form of the SRAM exceptions (below).

The paths by class, from ``make capture-paths`` (the layout tool's timer with the
views' slow and fast SPEF; run on sign-off's own SPEF of that run, it gave the same
figures).
Each class gives its endpoints, none of which misses, and its worst slack in ns;
between trees a path goes by the register that launches it, as the crossing list of
the sign-off configuration names it::

    class                                   endpoints   setup slow   hold fast
    sample to core: FIFO words                    129      +35.755      +0.310
    sample to core: FIFO pointers                   4      +36.987      +0.326
    sample to core: overflow toggle                 1      +36.994      +0.369
    core to sample: FIFO read pointer               4      +37.621      +0.163
    fabric to core: register handshake             42      +36.919      +0.328
    core to fabric: register handshake              3      +37.684      +0.136
    core to fabric: read data                      32      +36.392      +0.230
    core to fabric: interrupt level                 1      +37.694      +0.148
    SRAM reads                                    352      +31.196      +1.800
    into the SRAMs                                689      +23.886      +0.159
    scan_en to scan flops and clock gates      32,963      +15.843      +5.195
    functional inputs                             217      +23.886      +4.959
    functional outputs                             35      +27.319      +5.138
    any other (worst 20,000 endpoints)         19,968      +16.151      +0.072

The 32,963 endpoints of ``scan_en`` are the scan enables of the 29,877 scan flops and
the 3,086 clock gates. No path runs from the sample tree to the fabric tree or back. The worst hold slack of
the mode, +0.072 ns at the fast corner, is in the sample reset synchronizer, the same
path as in every other mode.

Why nothing missed
------------------

The integration notes of release 1.2 held that the crossing paths' hold false paths
also removed their hold check under ``clk_scan``. They did not: in every mode and in
the flow's own constraints those exceptions name the functional clocks alone
(``-from [get_clocks sample] -to [get_clocks $core_clock]`` and so on). The flow's
constraints define ``scan`` on ``clk_scan`` beside the functional clocks, logically
exclusive with them, and leave ``scan_en`` free, so every stage's hold repair has seen
the scan-clock paths between the trees, the SRAM paths and ``scan_en`` since the first
run. A report through the flow's constraints on run route_8 gives the same slack on
those paths as the capture mode, for example +0.14 ns from ``u_reg_bank.hs_alive`` to
the fabric's handshake synchronizer at the fast corner. The masks that the notes asked
for were not needed.

What changed
------------

- constraints/capture.sdc: the new mode, and a ``capture`` mode with its port budgets
  in the sign-off configuration (``scan_in``, ``scan_en``, the AHB and sample inputs
  5.0 to 12.0 ns; ``scan_out``, the AHB outputs and ``irq`` 5.0 and 10.0 ns). The limits
  copy binds the scan clock in ``shift`` and ``capture``.
- The SRAM reads' two-cycle exceptions moved from common.sdc, which every mode
  sources, to functional.sdc, which only ``wide``, ``narrow`` and the flow's
  constraints source, and are given as ``-from`` the macro's clock pin ``-to`` the core
  clock. The scan clock therefore times those reads in one cycle in every set of
  constraints, the flow's included. A first form, ``-from`` the core clock
  ``-through`` the macro outputs, was applied by the timer but sign-off's exceptions
  check found that it matched no path, so it was replaced before the release run.
- Views: the standalone SDC of ``capture``, Liberty models of ``shift`` and
  ``capture`` at the slow and fast corners, each read back; ``views-bad`` adds a
  capture SDC with ``scan_en`` renamed and a shift model without the ``scan_en`` pin.
- ``make capture-paths``; ``routed-checks`` and ``clock-table`` take ``capture``. The
  report's script was seen to stop on two bad inputs, a tree list without the fabric
  tree (``FAIL trees: ... lists no fabric register``) and a slow SPEF that does not
  exist (``FAIL parasitics: no file ...``). It counts misses but fails on none, since
  sign-off's slack check judges them.

Trial 9a: capture's port windows in the flow's constraints
----------------------------------------------------------

The first build added capture's port windows to the flow's constraints as well, with
``-add_delay`` against the scan clock. Synthesis read them and gave another netlist
(91,003 cells against 90,880; its estimate of the worst core path moved from 0.97 to
0.45 ns over the period), and from there every stage moved. Its routed database met
setup and hold in every mode (views' timing: +0.384 ns wide, +0.594 narrow, +0.472
shift, +14.823 capture at the slow corner, +0.072 hold at the fast), but the core tree
came out 112 ps later:

::

    narrow   slow   core_n     28593     2.842     2.937     3.026   0.184 3.0/0.6  FAIL
    wide     slow   core_w     28593     2.289     2.384     2.473   0.184 3.0/0.6  pass

The windows leave at least 4.9 ns of hold slack and 23 ns of setup slack in
``capture``, so the flow's repair has nothing to do for them. They were taken out of
the flow's constraints again, and synthesis then gave run route_8's netlist byte for
byte. This is one more case of the tree builder's chaotic answer to any change of its
input (runs/route_8.rst); it says nothing about the windows themselves.

Report
------

The database that was signed off is the one that ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` built from a clean clone of commit ec42630 with build/
empty. Its final DEF is byte for byte run route_8's, and the one that the working copy
built. The whole of ``make signoff`` took 44 minutes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  crossings    15 of 15 items passed, 349 s
    PASS  bench        18 of 18 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  grid         7 of 7 items passed, 475 s
    PASS  parasitics   3 of 3 items passed, 1019 s
    PASS  electrical   37 of 37 items passed, 1020 s
    PASS  corners      18 of 18 items passed, 1022 s
    PASS  slack        75 of 75 items passed, 1024 s
    PASS  lvs          12 of 12 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  rtl          7 of 7 items passed, 1396 s
    PASS  power        5 of 5 items passed, 1411 s
    PASS  macros       15 of 15 items passed, 1503 s
    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  routing      6 of 6 items passed, 1683 s
    PASS  ir           2 of 2 items passed, 1697 s
    PASS  clocks       26 of 26 items passed, 1700 s
    PASS  exceptions   3 of 3 items passed, 1700 s
    PASS  constrained  33 of 33 items passed, 1701 s
    PASS  sdc          45 of 45 items passed, 1701 s
    PASS  mutants      2 of 2 items passed, 1774 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunajec_bf: 30 passed; not applicable: frozen, levels, faults, record
    PASS routed (18 s)
    PASS floorplan (1 s)
    PASS floorplan-bad (1 s)
    PASS clock-insertion-bad (2 s)
    PASS gate-copies-bad (2 s)

The project's own checks on the same database (``scripts/check.sh own``), and the
views' bad inputs, which ``make signoff`` runs after them::

    PASS routed (18 s)
    PASS floorplan (1 s)
    PASS floorplan-bad (1 s)
    PASS clock-insertion-bad (2 s)
    PASS gate-copies-bad (2 s)
    PASS clock-insertion
    PASS scan-shift (11 s)
    PASS scan-shift-bad (11 s)
    PASS reset-xcheck (0 s)
    PASS reset-xcheck-bad (1 s)
    PASS reset-xcheck-netlist
    PASS mode-switch (410 s)
    PASS mode-switch-bad (4 s)
    13 passed, 0 failed
    views-bad: every damaged view failed its read-back, as it should (ten damaged copies)

The routed checks now take ``capture`` too, and passed in all four modes. No own check
is a listed miss: signoff/pending is empty. The mode-switch run passed all four seeds
with 17 dump maps compared each. The record check compared nothing, since
``--record`` wrote runs/signoff.csv afresh. Against release 1.2's file, the
exceptions went from 42 to 48 (capture.sdc adds six lines of case analysis), the
excepted endpoints from 55,522 to 54,882 and the timed endpoints from 269,433 to
365,957, with the fourth mode and the SRAM exceptions bound to the core clocks;
every other figure is unchanged.

Release run
-----------

``make release`` (``signoff run signoff/dunajec_bf.toml --release``) ran on the same
database from a clean clone of commit fa6da39, which adds this record, the renewed
runs/signoff.csv and the documents to commit ec42630, with the build folder of the run
above. It built nothing again and compared the figures with the renewed
runs/signoff.csv. It took 40 minutes, beside a CI run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  bench        18 of 18 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  placement    3 of 3 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 238 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  crossings    15 of 15 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 1067 s
    PASS  lvs          12 of 12 items passed, 1133 s
    PASS  parasitics   3 of 3 items passed, 1330 s
    PASS  electrical   37 of 37 items passed, 1331 s
    PASS  corners      18 of 18 items passed, 1334 s
    PASS  slack        75 of 75 items passed, 1335 s
    PASS  power        5 of 5 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  macros       15 of 15 items passed, 1937 s
    PASS  rtl          7 of 7 items passed, 2082 s
    PASS  constrained  33 of 33 items passed, 2096 s
    PASS  clocks       26 of 26 items passed, 2096 s
    PASS  exceptions   3 of 3 items passed, 2097 s
    PASS  sdc          45 of 45 items passed, 2097 s
    PASS  gatesim      24 of 24 items passed, 2167 s
    PASS  routing      6 of 6 items passed, 2187 s
    PASS  mutants      2 of 2 items passed, 2346 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dunajec_bf: 31 passed; not applicable: frozen, levels, faults

The CI run beside it, ``.ci/run`` on another clean clone of commit fa6da39 with an
empty HOME and only the system's PATH, passed 22 checks with none failed and no
listed miss in 22 minutes, and its flow rebuilt run route_8's final DEF byte for byte.
A clean clone of release 1.2's commit 925924f, built with ``make final``, also rebuilt
run route_8's final DEF byte for byte.

Before and after
----------------

Sign-off figures of run route_8 (release 1.2) and run route_9; insertion from ``make
clock-insertion`` and ``make clock-table`` (slow corner, the views' SPEF); power from
sign-off's power check at the typical corner over the whole run, and over the windows
of ``make power-wide-window`` and ``make power-narrow-window`` with clock power from
``make clock-power-split``.

===================================  ===========================  ===========================
figure                               run route_8                  run route_9
===================================  ===========================  ===========================
cells placed and routed              123,621                      123,621
hold buffers the flow inserted       992                          992
utilization, routed (%)              68.9                         68.9
core_w / core_n insertion (ns)       2.360 / 2.914                2.360 / 2.914
core skew (ns)                       0.201                        0.201
sample insertion / skew (ns)         1.494 / 0.047                1.494 / 0.047
fabric insertion / skew (ns)         1.139 / 0.145                1.139 / 0.145
scan insertion / skew (ns)           2.485 / 0.429                2.485 / 0.429
wide, setup slow / typ / fast        +0.388 / +2.467 / +2.644     +0.388 / +2.467 / +2.644
narrow, setup slow / typ / fast      +1.276 / +2.528 / +2.644     +1.276 / +2.528 / +2.644
shift, setup slow / typ / fast       +0.589 / +2.615 / +3.704     +0.589 / +2.615 / +3.704
capture, setup slow / typ / fast     +15.888 / +17.220 / +17.829  +15.888 / +17.220 / +17.829
hold, every mode, slow / typ / fast  +0.238 / +0.133 / +0.072     +0.238 / +0.133 / +0.072
W, whole run: total / clock (mW)     224.8 / 53.9                 224.8 / 53.9
W, run state: total / clock (mW)     237.7 / 54.5                 237.7 / 54.5
N, whole run: total / clock (mW)     118.3 / 29.5                 118.3 / 29.5
N, from the switch: total / clock    117.1 / 27.5                 117.1 / 27.5
N over W clock, windows              0.505                        0.505
===================================  ===========================  ===========================

Slack in ns, sign-off's; the hold slack is the same in every mode, at each corner, as
its worst path is the sample reset synchronizer in all four. The ``capture`` figures
of run route_8 are those of the measurement above, on the same layout.

Targets of this run and where they stand:

- Setup and hold met in ``wide``, ``narrow``, ``shift`` and ``capture`` at every corner:
  sign-off's slack check above.
- ``core_n`` insertion at most 2.95 ns: 2.914 ns. The other insertions and skews are
  within the specification's limits. W workload over the whole run 224.8 mW, clock
  53.9 mW (at most 240 and 66). N's clock power 0.505 of W's over the windows (at most
  0.52).
- Sign-off passes in all four modes and the own checks pass.

What failed, or is not checked
------------------------------

- The first sign-off run on run route_8's database ran while trial 9a rewrote the
  working copy's build folder. The layout that it timed was exported at its start,
  from run route_8's DEF (167,230,453 bytes, the same size), but its report names the
  hash of the DEF that was in the folder at its end, trial 9a's. The release run
  above, from a clean clone, timed ``capture`` again on run route_8's layout.
- No test patterns were generated, so the capture cycle was timed but never
  simulated, and the fault coverage is not known.
- The resets are held high in ``capture``, so no pattern may pulse them, and the SRAM
  outputs stay masked, since the macros are in no chain.
- The Liberty models of ``shift`` and ``capture`` were written at the slow and fast
  corners only.
