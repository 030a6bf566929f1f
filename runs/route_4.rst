Signed-off database
===================

Run route_4 is the flow of commit ec9fcbd on the RTL of commit 0d64149, the
RTL freeze. It differs from run route_3 only in the clock tree stage, which
now keeps one buffer between each data input port and its loads. The flow
built it from synthesis to GDS in 5.4 minutes at eight threads, and the whole
sign-off ran on its DEF and GDS in 40 minutes (``-j 8``) and passed. The
project's own checks ran on the same database (``scripts/check.sh own``) and
all twelve passed. doc/layout.png and doc/placed.png are this database.

A clean clone of commit d1febdb (which changed tests and records only)
rebuilt it through ``.ci/run``: the final DEF came out byte for byte the
same, and ``make gds`` there streamed a GDS of the same size. That CI run
passed all 21 steps of ``make check`` in 35 minutes.

Report
------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  placement    3 of 3 items passed, 226 s
    PASS  antenna      1 of 1 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  crossings    13 of 13 items passed, 463 s
    PASS  bench        18 of 18 items passed, 633 s
    PASS  grid         7 of 7 items passed, 655 s
    PASS  coverage     3 of 3 items passed, 663 s
    PASS  electrical   28 of 28 items passed, 902 s
    PASS  parasitics   3 of 3 items passed, 903 s
    PASS  corners      15 of 15 items passed, 907 s
    PASS  slack        57 of 57 items passed, 908 s
    PASS  power        5 of 5 items passed, 1522 s
    PASS  lvs          12 of 12 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1725 s
    PASS  macros       15 of 15 items passed, 1843 s
    PASS  ir           2 of 2 items passed, 2052 s
    PASS  gatesim      24 of 24 items passed, 2058 s
    PASS  routing      6 of 6 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2272 s
    PASS  rtl          7 of 7 items passed, 2298 s
    PASS  exceptions   3 of 3 items passed, 2366 s
    PASS  clocks       18 of 18 items passed, 2367 s
    PASS  constrained  26 of 26 items passed, 2368 s
    PASS  sdc          35 of 35 items passed, 2368 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunajec_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Results
-------

Sign-off's figures, extracted, by mode and corner (ns):

=======================  =======  =======  =======
figure                   wide     narrow   shift
=======================  =======  =======  =======
setup slack, slow        0.462    1.150    0.484
setup slack, typical     2.505    2.505    2.594
setup slack, fast        2.630    2.630    3.757
hold slack, slow         0.238    0.238    0.238
hold slack, typical      0.133    0.133    0.133
hold slack, fast         0.067    0.067    0.067
=======================  =======  =======  =======

Total negative slack is 0 in every mode and corner.

=================================  ==============
figure                             this run
=================================  ==============
synthesized cells                  90,867
placed cells (detailed placement)  107,068
cells in the routed design         121,520
cell area, routed (um2)            2,790,046
core / die (um)                    2540.16 x 2116.80 / 2600.64 x 2177.28
utilization, routed (%)            67.4
global route overflow              4 tracks on 4 gcell edges
router violations, DRC markers     0, 0
wire length (m)                    5.92
power, workload (mW)               214.3 (clock 42.4)
static IR drop (%)                 0.06
clock slew at registers (ps)       55
coverage, lines / branches (%)     99.5 / 99.0
mutants caught (%)                 90 (control logic 100)
=================================  ==============

Clock insertion and skew from the pins, routed and extracted, slow corner,
latest late arrival (``make clock-insertion``):

========  =======  ==========  =======  ==========
clock     mode     insertion   skew     limit
========  =======  ==========  =======  ==========
core_w    wide     2.349       0.288    3.0 / 0.6
core_n    narrow   2.956       0.288    3.0 / 0.6
sample    both     1.466       0.057    2.7 / 0.5
fabric    both     1.170       0.095    2.7 / 0.5
========  =======  ==========  =======  ==========

``core_n`` passes by 44 ps. Sign-off's mean arrival of ``core_n`` is 2.81 ns.
These figures come from the layout tool's nominal extraction. Read later with the slow
corner's parasitics, whose capacitance is 1.12 times nominal as in sign-off, this tree
reaches 3.102 ns for ``core_n`` and misses the limit (runs/route_6.rst).

Own checks
----------

::

    PASS routed (24 s)
    PASS floorplan (2 s)
    PASS floorplan-bad (2 s)
    PASS clock-insertion-bad (4 s)
    PASS clock-insertion
    PASS scan-shift (17 s)
    PASS scan-shift-bad (17 s)
    PASS reset-xcheck (1 s)
    PASS reset-xcheck-bad (2 s)
    PASS reset-xcheck-netlist
    PASS mode-switch (695 s)
    PASS mode-switch-bad (7 s)
    12 passed, 0 failed

runs/mode_switch.rst and runs/scan_shift.rst give their results.

Exceptions inside one clock
---------------------------

Sign-off proves none of the three exceptions that it names for a proof or
an assertion of the project's own:

- The two-cycle SRAM reads (setup multicycle 2 and hold 1 from each
  core-clocked macro's clock pin to its capture register): each wrapper
  asserts, in every bench run, that the enables stand in the first cycle only
  and that the capture register loads exactly two cycles after the read.
- The hold false path into the first synchronizer stages of the rate mux
  (``u_clock_reset.u_rate_mux.enable_*_meta``): each input there is a level
  that holds until the other side has answered, so a capture one edge early
  moves that side's enable by one edge of its own clock, and the second
  stage, on the falling edge, keeps the gate from cutting a phase. This is
  an argument, not a formal proof. The clock and reset unit test switches the
  rate sixteen times at random phases and fails on any phase of the core
  clock shorter than half a W period or a high phase longer than a W period.

Not checked
-----------

- The kit's extra DRC rules and the density rules: sign-off leaves them out
  for a design of over 10,000 cells (``decks.extra_rules`` false). The flow
  places filler cells but inserts no metal or active density fill.
- IR drop is static, fed over all 86 VDD and 87 VSS pin shapes on TopMetal1
  at once, not from the chip's bumps or pads.
- 586 of 93,863 compare points of the rtl check rest on 20,000 random cycles
  (the beam units' products), not on a proof.
- Crossings inside the two-port readout macros, which sign-off does not see.
- Gate simulation and the mode-switch run are at zero delay.
