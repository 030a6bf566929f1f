Release 1.6: a new layout of the mended RTL
===========================================

Run route_11 lays out release 1.6: revision 0x02 (release 1.5's fault interrupt,
whose RTL, model and four-state bench changes now stand in the sources in place of
their patches) with four RTL defects mended. The flow, the constraints and the clock
distribution are release 1.4's, with two changes to the floorplan that the new
netlist called for. The frozen top-level bench keeps its patch (tb/dunajec_bf_tb.patch).

The four mends
--------------

- A Stop write that reaches the core as the seek state takes a run's first epoch
  word gave a strobe with no fault, and the loads it armed applied in the next run.
  The seek state now takes the epoch word only with ``enable``, ``fifo_up`` and no
  ``rate_switch`` (rtl/sample_ingress.sv). Every other way out of the run state is a
  fault in the cycle the word enters.
- ``LOAD_AT`` written two past ``EPOCH_COUNT`` across a strobe, as the Beam update
  sequence said, left the update bit pending for ever. A pass now takes the pending
  bits when ``LOAD_AT`` is 0 or at or before the strobe after its own, by a signed
  32-bit difference (rtl/weight_gen.sv), and the specification, the interface and
  the model give the same rule.
- ``rst_core_n`` reached the AHB slave's registers at any time against ``clk_fab``.
  The slave now takes the core reset through a two-flop synchronizer on ``clk_fab``
  that only the fabric reset clears, and masks the handshake status with it, so no
  fabric register sees the core reset between fabric edges. The register bank's
  ``read_data`` has no reset. An access that ends by the third (or fourth) fabric
  edge after the pin falls completes, and any later one ends with the two-cycle
  ERROR. Holding ``rst_core_n`` low for three fabric edges is now a rule of the
  interface.
- The lag correlator's latency checks fired after a core reset that met a strobe in
  the beam pipeline. Each check that follows a strobe through the pipeline now needs
  ``rst_n`` high at every edge of its window (rtl/lag_corr.sv, rtl/lag_cell.sv). The
  other checks with history (the memory wrappers', the FIFO's, the slot check and the
  handshake check) take it from registers that the reset clears together with the
  check's own reset, or from registers with no reset whose history a reset does not
  break, and are left as they are.

Each mend has a test that fails on the RTL before it and passes after it:

=========================  ==========================================  =========================
test                       before the mend                             after it
=========================  ==========================================  =========================
``stop_seek``              fails on each of 12 seeds: a strobe with    passes on seeds 1 to 8,
                           ``STATUS`` 0x00000200 and no ``RESTART``    both orders seen in each
``load_at``                fails on seeds 1 to 7, the bit pending for  passes on seeds 1 to 8,
                           ever; the late host alone also fails        the load at ``LOAD_AT``
                                                                       or one strobe later
``make ahb-reset-test``    9 (seed 1) and 7 (seed 2) reads end OKAY    seeds 1 to 4 pass
                           with 0x00000000, the core side reset first
``core_reset_strobe``      fails at 2 of 8 resets in each of seeds 1   seeds 1 to 6 and 13 pass
                           to 6 (strobe late for its accumulators,
                           ``dump_loaded`` missing)
=========================  ==========================================  =========================

``stop_seek`` sweeps the Stop write in half-word steps across the first epoch word
(20 points), ``load_at`` runs the Beam update sequence across the epoch word (16
points) and then a host one and three epochs late, and ``core_reset_strobe`` makes 8
core resets 141 to 169 ns after a strobe's sample edge, held 1 to 20 cycles. All
three run in the ``ahb`` run. ``make ahb-reset-test`` drives the slave and the
register bank with the two reset paths apart around fabric edges in mid-access.

The "before" runs took the RTL of commit d2b09c8 with the same bench copy. The fault
tests' restart in the ahb run no longer waits 16 sample periods before its reset,
a wait that had hidden the fourth defect (seed 4 failed on ``dump_loaded`` without
it). ``make clock-reset-test`` now checks that the fabric copy of the core reset
moves only at fabric edges, which the old ``clock_reset.sv`` failed.

The bench keeps twelve runs: the new tests run at the end of the ``ahb`` run, each
from a reset of all three domains, and each can also run alone by its name. The
simulator's build inlines every call of a task into the bench's main function, so a
test called from two places doubled its code: with a second call of each test the
main function grew to 80 MB of C++ and its build ran for over 35 minutes before it
was stopped. With one call a test it is 57 MB, as release 1.5's was, and sign-off's
bench check took 412 s with the build. The ``ahb`` run takes 12.8 s of the
bench's 38.5 s (runs measured beside a layout run), against 3.7 s before.

The floorplan
-------------

Synthesis of the mended RTL gave 2.2% less cell area than that of revision 0x02 alone
(2,025,741 against 2,070,477 um2, 85,897 cells against 90,891), since it chose other
structures for the datapath. The floorplan sized the die from the netlist's area, so
the first layout came out at 2582.40 x 2162.16 um, and the pin placer ordered the
AHB-Lite pins on the north edge anew. The outline is fixed at RTL freeze, and chip
integration holds the abstract, so flow/floorplan.tcl now sets the frozen core
(2540.16 x 2116.80 um) and places every pin where views/pin_order.csv has it. The
netlist then starts at 61.2% of the core. The rebuilt pin order equals the committed
one, and the abstract differs from release 1.4's only in its pins' antenna areas.

Results
-------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of commit 3dcc115
with build/ empty, an empty HOME and a bare environment, in 101 minutes from 01:08 UTC
on 2026-12-24, sign-off 1.6d. It built the final DEF (sha256 28b32753...) that the
working tree had built, byte for byte::

    PASS  equiv        6 of 6 items passed, 496 s
    PASS  crossings    16 of 16 items passed, 547 s
    PASS  lvs          12 of 12 items passed, 1765 s
    PASS  bench        18 of 18 items passed, 2434 s
    PASS  slack        75 of 75 items passed, 2487 s
    PASS  gatesim      24 of 24 items passed, 4268 s
    PASS  mutants      2 of 2 items passed, 4329 s
            note: survivor 11 (all): rtl/clock_mux_glitchfree.sv:22: ... enable_b stuck at 0
            note: survivor 14 (all): rtl/clock_reset.sv:33: u_clock_reset.divider_q is never reset
            note: survivor 16 (all): rtl/lag_corr.sv:70: g_unit[1].u_lag_corr.dump_loaded stuck at 1
    PASS  drc          3 of 3 items passed, 4978 s
            (ran 862 KLayout rules)
    SIGNOFF PASS dunajec_bf: 30 passed; not applicable: frozen, levels, faults, record

The rtl check notes that 591 of 93,866 compare points (product registers of the beam
units) rest on 20,000 random cycles; the equiv check proves every register, where
release 1.5's ECO left 258 undecided. ``--record`` wrote runs/signoff.csv.

=============================  =================  =================
figure                         route_10 (1.4)     route_11 (1.6)
=============================  =================  =================
setup, wide / narrow, slow     +0.170 / +1.449    +0.348 / +1.511
setup, shift / capture, slow   +0.260 / +14.355   +0.810 / +14.393
hold, fast                     +0.067             +0.058
``core_n`` insertion, skew     2.811, 0.264 ns    2.925, 0.335 ns
``core_w`` insertion           2.260 ns           2.377 ns
fabric insertion, port skew    1.145, 0.038 ns    1.261, 0.097 ns
synthesized cells              90,867             85,884
placed and routed cells        125,623            121,700
clock gate copies              2,708              2,751
W workload, clock              231.1, 59.7 mW     226.3, 56.4 mW
N window clock / W window      0.504              0.504
IR drop, VDD / VSS             0.071 / 0.081%     0.052 / 0.047%
coverage, lines / branches     99.5 / 99.0%       99.7 / 99.2%
mutants caught                 27 of 30           27 of 30
=============================  =================  =================

The own checks that ``make signoff`` runs after sign-off passed 12 and failed 2:

- ``routed``: ``FAIL 1 unconstrained endpoints, first
  u_clock_reset.u_fab_core_sync.stage1$_DFF_PN0_/D``. The new synchronizer takes
  ``rst_core_n`` at its D pin. The reset pins' 6.0 ns max_delay bounds that path
  (slack +3.4 ns in the flow's timing, and sign-off's constrained check passed), but
  the timer's setup check lists an endpoint whose paths all start at an input with no
  input delay. The placed check had missed the same endpoint, since its pattern took
  "endpoints" and not "endpoint". scripts/bounded_endpoints.tcl now times each
  listed endpoint again, and the placed and routed checks pass a bounded one that
  meets its bound (commit 225f084). An endpoint list with that pin changed to
  unconstrained, or to a slack of -0.1 ns, fails.
- ``gate-copies-bad``: the bad case looked for a clock gate enabled by a two-input AND,
  and the new netlist has none (261 of the RTL's 378 gates are enabled by a NOR3 and 10
  by a NOR2).
  It now takes an AND or a NOR with an OR or a NAND clone (commit c36151e); the merge
  refuses the wrong clone and accepts one of the driver's own cell.

Neither change touches a stage's inputs, so the layout is the same. Both checks pass
on the same database in the working tree. The other own checks passed: floorplan and
scan targets, scan shift through all eight chains, four-state reset of the RTL and
the routed netlist, the mode-switch run (four seeds, shortest phase 3.054 ns, 17 dump
maps each, 633 s) and every damaged view refused.

The power windows (``make power-wide-window``, ``make power-narrow-window``, with the
W workload's run state still from 27,354 to 222,530.5 ns), ``make power-narrow``,
``make clock-insertion``, ``make clock-table``, ``make clock-levels``, ``make
capture-paths`` and the pictures were run in the working tree on the same DEF.
``make clock-levels`` gives the latest path of ``core_n``::

    tap                        sinks  cells    latest
    core_clock_tap_0_2          1653    6-7     2.925
    core_clock_tap_1_1          2137    5-5     2.875
    core_clock_tap_2_0           825    4-4     2.867

Tap (0, 2) serves fewer sinks than most but puts them 6 and 7 cells below it, where
the others have 4 to 6, and the latest sink sits behind a buffer below its clock
gate copy. A layout of the same RTL with the pins placed anew (before the floorplan
kept them) gave 2.768 ns, so the tree's spread across layouts is some 160 ps.

CI
--

``.ci/run`` from a clean clone of commit 8dbbd75 (the checks' mends included), an
empty HOME, alone on the machine: ``25 passed, 0 failed`` in 33 minutes 14 seconds,
with run route_11's final DEF (28b32753...) rebuilt byte for byte. The longest steps
were the mode-switch run (681 s, nearly 10 minutes of it the build), sign-off's
function checks (661 s) and the flow (372 s). CI had taken 31 minutes 37 seconds on
release 1.5 (run eco_14), with the ECO's steps, which release 1.6 no longer runs.

What failed or went unchecked
-----------------------------

- CI took 33 minutes 14 seconds, over its aim of 30 minutes.

- ``core_n`` insertion (2.925 ns) is within the 3.0 ns limit but over the 2.85 ns of
  the specification's budget by stage, and over the 2.90 ns that release 1.4's
  robustness builds aimed at. No trial to bring it back was run.
- The own checks of the run of record failed twice, as above; they were mended and
  passed on the same database, but not in a clean-clone ``make signoff``.
- ``make release`` and ``make density`` were not run on this database.
- The changes had no design review of their own.
- The bench's twelve runs took 38.5 s beside a layout run, near the 40 s that the
  sign-off asks of them together; the ``ahb`` run alone takes 12.8 s.
