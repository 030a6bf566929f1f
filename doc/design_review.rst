Design review
=============

The architecture review of the plan gave fifteen findings, R1 to R15, each with a
concrete failing case, before any RTL was written. A second review of the plan and the
requirements added the cases S1 to S6. Each row gives the case, its
severity, the fix now in the specification or the interface specification, or the
reason for none, and the test or run that covers it. Bench runs are named by their
plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One dump register per lag cell: the four beams of the strobe word load it in
       four consecutive cycles, so 96 of each unit's 128 dumps are lost every epoch.
     - high
     - A ring of four dump registers in each lag cell, 128 values per unit chain.
     - Bench ``case=narrow`` (dump mode) compares every dump value of every valid
       beam with the model.
   * - R2
     - With eight stages after the FIFO register, beam 3 accumulates 12 cycles after
       the FIFO output, against the cap of 10.
     - high
     - Six stages. Local beam ``j`` accumulates in cycle ``6 + j``, beam 3 in cycle 9.
     - Assertions in the datapath RTL check each beam's offset in every simulation.
   * - R3
     - The Q5 pilot carries NH20. A block of four dumps with one sign flip spreads the
       power over every Doppler bin, about 4 dB lost.
     - high
     - The L5 local code carries NH10 or NH20 (``CTRL.NH_SEL``), stepped at each
       primary code rollover.
     - Model self-test and bench ``case=workload`` (NH20, peak in the expected bin).
   * - R4
     - A fabric reset alone resets a fabric-side rate bit, and the core runs at W on
       an N stream.
     - high
     - The rate select is a core-domain register reset only by ``rst_core_n``.
     - Bench ``case=reset_fab`` in N, maps checked after the reset.
   * - R5
     - A reset of one FIFO side alone leaves the Gray pointers inconsistent, and the
       core reads stale words or the writer overwrites unread ones.
     - high
     - Either reset clears both pointers, each side releasing through its own
       synchronizer. The core waits for a refilled FIFO and a real strobe.
     - Bench ``case=reset_smp`` and ``case=reset_core``, with an access right after
       each release.
   * - R6
     - An extra strobe reloads the dump registers during a readout. A missing strobe
       lets the accumulators wrap over 2 ms.
     - high
     - Programmed ``EPOCH_WORDS``. Any other epoch length is a stream fault that
       discards the dump and the open map.
     - Bench ``case=strobes``.
   * - R7
     - Both units' dump chains write the single-port dump store in the same cycle.
     - medium
     - The chains are read one after the other, 256 cycles in all.
     - Bench ``case=narrow`` (every dump value).
   * - R8
     - The core cannot catch up with a sample clock that is even 20 ppm fast, so the
       eight-word FIFO overflows within milliseconds.
     - medium
     - Sample and core clocks are locked at 1:4 with unknown phase, the core leaves
       an empty slot as a bubble and starts reading at half full. The integration
       notes state the clocking requirement.
     - Bench ``test=wander`` (no fault, exact maps) and ``case=faults`` (overflow).
   * - R9
     - Between the host's rate write and the front end's switch the FIFO overflows,
       and an epoch with lost words is accepted.
     - medium
     - A rate switch, an overflow and an underflow are stream faults. Beams must be
       loaded again before their data is valid.
     - Bench ``case=switch``. Mode-switch simulation of the routed netlist
       (``make mode-switch``, case ``switch16``: sixteen switches, four seeds, run
       route_4).
   * - R10
     - Dumps at an eighth of full scale wrap a 32-bit power sum after eight blocks.
     - medium
     - ``MAP_SHIFT`` before the sum, saturating sums and the sticky ``MAP_SAT``.
     - Bench ``case=maps`` (full-scale dumps).
   * - R11
     - With ``clk_core`` stopped, raising ``scan_mode`` never clears the core side of
       the test mux, and the core tree never gets ``clk_scan``.
     - medium
     - Both muxes clear their functional-side enables from the raw ``rst_core_n``,
       and ``scan_mode`` selects while that reset is held.
     - Clock mux test of ``clock_reset``, bench ``test=scan_entry``, which
       enters test mode with ``clk_core`` stopped and works the registers on
       ``clk_scan``, and the scan shift run of the routed netlist (``make
       scan-shift``), which shifts through all eight chains with ``clk_core``
       stopped.
   * - R12
     - N-rate insertion passes the divider. With muxes of AND/OR gates and a clock
       gate the 3.0 ns cap keeps only 0.14 ns.
     - medium
     - NAND2 muxes of drive 2, no clock gate on the north-east branch, a line-item
       budget with 0.52 ns margin, insertion measured from the pin in both rates.
     - Clock insertion and skew script on the routed database (``make
       clock-insertion``): ``core_n`` 2.956 ns, ``core_w`` 2.349 ns, skew 0.288 ns in
       run route_4.
   * - R13
     - A read with the enables held two cycles reads again at the second edge, and the
       capture sees a one-cycle path that the multicycle hides.
     - medium
     - Enables in the first cycle only, and an assertion in each wrapper on the idle
       cycle and the capture timing.
     - Wrapper assertions in every bench run.
   * - R14
     - Four dump registers per cell add about 0.46 mm2, so the first outline is too
       small.
     - medium
     - The outline is set from the first synthesis at 62% utilization.
     - Cell count and area at the first synthesis, region utilization at placement,
       in runs/.
   * - R15
     - A beam model rewritten during the weight pass gives a pass of mixed old and
       new words.
     - low
     - Model words take effect only through the beam's update bit, which a pass takes
       whole, and model accesses wait while a pass runs.
     - Bench ``test=ahb`` (model write during a pass).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After lost words (a sample reset, an overflow) the code, secondary-code and
       carrier phases stay shifted, yet later full-length epochs are accepted and the
       maps hold noise.
     - high
     - Every stream fault clears each beam's alignment. A beam is valid in a map only
       if it was aligned in every epoch of it, and alignment returns only with a
       model load that sets the phases for a stated strobe (``LOAD_EPOCH``).
     - Bench ``case=reset_smp`` and ``case=faults`` (``MAP_VALID`` after the fault
       and after the reload).
   * - S2
     - A map open across a rate switch mixes L5 and C/A power and is published.
     - high
     - Every stream fault, a rate switch among them, discards the whole open map.
     - Bench ``case=switch``.
   * - S3
     - A fault during the map pass leaves part of the map updated with the block.
     - medium
     - A block is committed when its pass starts, and the pass always completes. A
       fault takes effect on the map state after it.
     - Bench ``case=strobes`` with the extra strobe placed during a map pass.
   * - S4
     - ``rst_core_n`` cuts a clock pulse short at the SRAMs, whose contents the host
       then trusts.
     - medium
     - Core-clocked macro contents are undefined after a core reset, every beam is
       unaligned, and the host writes models and calibration again.
     - Bench ``case=reset_core`` (reload after the reset), and the memory scramble
       run (``make memory-scramble``): the same case on the RTL with the contents of
       all 13 macros scrambled when ``rst_core_n`` falls. A scramble in mid-run
       without a reset makes it fail (``make memory-scramble-bad``).
   * - S5
     - A reset pulse during scan test stops the core tree for two scan edges while the
       sample and fabric trees shift, so chains crossing trees lose bits.
     - medium
     - ``rst_core_n`` clears the test mux's scan-side enable only while ``scan_mode``
       is low.
     - Clock mux test of ``clock_reset``, bench ``test=scan_entry`` (a core
       reset pulse in test mode, registers reachable right after it), and the scan
       shift run of the routed netlist, which pulses ``rst_core_n`` for three scan
       cycles between shifts through all eight chains (run route_4).
   * - S6
     - An empty slot is called both a harmless bubble and an underflow that discards
       data.
     - medium
     - A single empty slot is a bubble. Underflow is an empty FIFO at two consecutive
       slots in the run state.
     - Bench ``test=wander`` (bubbles, no flag) and ``case=faults`` (underflow).

Review of the specification
---------------------------

The written specification had the same kind of review before the RTL settled. Its
findings and the fixes now in the specification:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - After a switch to N the host keeps ``EPOCH_WORDS`` at 40,920, so every strobe
       is an epoch-length fault and no map is ever published.
     - high
     - The start and rate-switch sequences write ``EPOCH_WORDS`` for the rate.
     - Bench ``case=switch`` and ``case=narrow``.
   * - P2
     - The epoch between the first strobe and the loads is accepted with no aligned
       beam, so the first map after every start or fault has an empty valid mask.
     - high
     - An epoch is accepted only if some beam was aligned at its opening strobe.
     - Every bench case (first map's ``MAP_VALID``).
   * - P3
     - At ``BEAMS`` = 12 readout addresses of neighbouring macros overlap with a
       0x400 stride.
     - high
     - Stride 0x800, region 0x2000 to 0x3FFF.
     - Bench reads at ``BEAMS`` = 8 only; 12 is not simulated.
   * - P4
     - At ``BEAMS`` = 12 a 320-word epoch is shorter than the dump readout and map
       pass, and the readout meets the pass on a dump store macro.
     - medium
     - Minimum epoch of ``40 x BEAMS`` words.
     - Not simulated at 12.
   * - P5
     - The ERROR window after a core reset was stated as 3 core and 3 fabric cycles,
       but the core clock restarts through two mux synchronizers first.
     - medium
     - Up to 10 ``clk_core`` cycles and 3 fabric cycles, either outcome allowed
       inside it.
     - Bench ``case=reset_core`` (access right after the release).
   * - P6
     - A spurious strobe during the dump readout overwrites dump registers of a block
       about to be committed.
     - medium
     - A dump is stored when its readout ends, and a fault before then discards it
       with the open block.
     - Bench ``case=strobes``.
   * - P7
     - A strobe during a weight pass had no stated outcome for the bank swap and the
       steering step.
     - medium
     - Such a strobe neither swaps nor starts a pass.
     - Bench ``case=strobes``.
   * - P8
     - With fill to four words and two-flop pointer synchronizers the FIFO absorbs
       only two sample periods of advance, not three.
     - medium
     - The interface states two periods either way.
     - Bench ``test=wander`` within that range.
   * - P9
     - The host could not choose the strobe at which a load applies, so its start
       phases could be 1 ms off.
     - medium
     - ``LOAD_AT`` register.
     - Bench ``test=ahb``.
   * - P10
     - The latency cap was counted as one cycle to spare, but in register edges it is
       met exactly, and serial copies of the beam sample would break it.
     - medium
     - Stated in edges, and the copies are parallel registers.
     - Latency assertions in the datapath RTL.
   * - P11
     - The two-port readout macro is 703 x 137 um, so the east third of the first
       outline cannot hold the macro pairs as drawn.
     - medium
     - The floorplan is laid out from the macros' LEF sizes.
     - Floorplan check script and placed picture in runs/.
   * - P12
     - A 64-bit model word is written as two halves and a pass can see one of them
       new.
     - medium
     - The host must not write a beam's words while its update bit is pending or
       armed. Calibration fields lie in one half.
     - Bench ``test=ahb``.
   * - P13
     - Sample inputs change 2 ns after the edge while the capture clock arrives up to
       2.7 ns later, so every input needs hold delay.
     - low
     - Hold repair on the sample inputs in the flow, checked at every corner.
     - Sign-off's slack check in every mode and corner (run route_4).
   * - P14
     - The sample clock was said to be a quarter of the W clock in both rates.
     - low
     - Corrected to a quarter of the core clock in force.
     - None needed.

Ambiguities that the review found (ties between a write and an event, fault
counting, the secondary-code index past its end, ``MAP_BLOCKS`` = 1, what sets
``MAP_SAT``, unlisted register bits) are settled in the specification.

Review of the clock distribution
--------------------------------

The clock plan of release 1.4 (specification, "Clock insertion budget") had two more
reviews, each given only the requirements and the specification. Their findings C1 to
C7 and D1 to D8, with the same finding from both in one row:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C2, D1
     - The budget gives only each tap's latest sink, so the earliest sink and the
       skew between taps that do not share a local tree cannot be checked against
       0.6 ns.
     - high
     - The specification gives the earliest arrival and the skew of run route_10 and
       of both robustness builds. The builder builds the 16 local trees in one run
       and balances them (latest sinks within 80 ps).
     - ``make clock-insertion`` (every register and macro pin, fails over 0.6 ns),
       ``make robustness``, ``make clock-levels`` (run route_10).
   * - D2
     - Paths between taps in different quadrants share only the trunk, so the fast
       corner can miss hold where the slow one meets it.
     - high
     - Hold is repaired after the tree at the slow and fast corners together and
       again in the ECO round, and the hold buffers are counted in each run record.
     - Sign-off's slack check, hold in every mode at every corner (run route_10).
   * - C1, D3
     - The scan clock reaches the sample and fabric trees through their pins' test
       muxes by a route with no budget, so chain steps and capture paths between
       trees could miss hold.
     - high
     - No change to the distribution. The specification states the scan clock's
       route into each tree, and each chain crosses trees through a lockup latch.
     - Sign-off's slack check in ``shift`` and ``capture`` at every corner, ``make
       scan-shift``, ``make capture-paths`` (run route_10).
   * - C3, D4
     - Taps, nodes and hub are centroids, so an ECO moves the distribution, which the
       plan called fixed, and a rebuilt flow is not the path an ECO takes.
     - medium
     - The specification says that the places move with the sinks' centroids while
       the stages and the shape stay, and gives how far they moved. An ECO on the
       routed database is listed as not tried.
     - ``make robustness`` (taps within 60 um, hub within 5 um). The ECO case is
       open.
   * - D5
     - The power recovery could take the distribution's drive 16 buffers down and
       void its budget lines.
     - medium
     - The distribution's buffers are kept as placed, and the recovery works on the
       local trees alone.
     - ``scripts/tree_counts.py`` on the routed DEF: all 22 distribution buffers
       are of drive 16 (run route_10).
   * - D6
     - Macro clock pins are not among the sinks that place the taps, and their
       arrival is not budgeted.
     - medium
     - The specification counts the macro pins in insertion and skew. They hang on
       the nearest leaf of a local tree.
     - ``make clock-insertion`` and ``make clock-levels`` (latest macro pin 2.730 ns
       in run route_10).
   * - C4, D7
     - The recovery's slew bound is set at the slow corner from a ratio to the
       typical corner that is not shown.
     - medium
     - None needed. Sign-off bounds the slew at register clock pins at 0.15 ns at the
       typical corner, which the specification now names.
     - Sign-off's clocks check (run route_10).
   * - C5
     - The 150 ps were said to cover derivatives, but ``BEAMS`` = 12 grows the die
       and the taps' loads and was never built.
     - medium
     - The aim is stated for netlist changes at ``BEAMS`` = 8.
     - ``BEAMS`` = 12 does not build (README, open items).
   * - C6, D8
     - The mode table had no ``capture`` column, and the budget no scan path.
     - low
     - ``capture`` added to the mode table. The scan clock's insertion stays in the
       clock table of the integration notes.
     - ``make clock-table``.
   * - C7
     - The robustness inputs and the conditions of the figures were not defined.
     - low
     - The specification names both netlists with the files that make them, and the
       corner, RC and derate of the measurement.
     - ``make robustness``.

Review of revision 0x02
-----------------------

Revision 0x02 adds ``CTRL.FAULT_IRQ_EN``, with which the sticky fault flags raise
``irq``. One reviewer who had no part in the change got only the requirements and the
changed sections of the two specifications, and reported the cases E1 to E8. The
register's place was fixed, so E2 narrowed the compatibility claim instead of moving
the bit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The rate-switch steps cleared the sticky flags last and blind, against the host
       sequence's clear-then-reload, so a fault that set during the reload was cleared
       unseen. With FAULT_IRQ_EN set, RESTART held irq high from the CTRL write until
       the last step, so the handler re-entered.
     - high
     - One fault and rate-switch sequence in the interface specification, "Host
       sequences": the interrupt handler writes back exactly the STATUS[4:0] bits it
       read and reports the fault, and the main sequence reloads every beam, a reload
       covering every fault reported before its BEAM_UPDATE write. In a rate switch the
       main sequence makes that reload once the sample clock has changed. The
       specification's "Rate switch" now points to it instead of listing its own steps.
     - Not testable in the bench, which runs no host software. The sequence stands in
       the interface specification once.
   * - E2
     - A 0x01 driver that writes CTRL with bit 6 set, which 0x01 ignores, enables the
       fault interrupt on 0x02. Its handler never clears STATUS[4:0], so irq stays high
       and the handler re-enters without end, and a CTRL read-back comparison differs.
     - high
     - No move of the bit, since the change request fixes FAULT_IRQ_EN at CTRL[6] and
       the RTL may not change. The "Revisions" claim is narrowed: 0x02 with FAULT_IRQ_EN
       at 0 behaves as 0x01 except ID[7:0], software for 0x01 that writes 0 to
       CTRL[31:6] (as a read-modify-write does) sees no change but ID[7:0], and software
       that writes 1 to unlisted CTRL bits must be changed before it runs on 0x02.
     - The ahb run reads CTRL back with bit 6 set (patched bench), and ``make eco-equiv-
       unpatched`` shows the read path's change. Software is outside the block.
   * - E3
     - The 8-fabric-cycle bound from the end of a rate-changing CTRL write to irq
       depended on the clock switch latency, which no document gave, so the bound could
       not be checked.
     - medium
     - The specification's "Rate switch" derives the latency from the glitch-free mux:
       the interrupt level rises at most L = 1.5 T_old + 4 T_new after the write takes
       effect, and irq at most ceil(L / 10 ns) fabric cycles after the write ends, 6 for
       W to N (58.0 ns) and 5 for N to W (42.8 ns), or 4 and 3 fabric edges without
       metastability. The interface keeps 8 fabric cycles.
     - The bench's fault interrupt tests in the ahb run switch W to N and N to W and
       check the rise (run eco_11).
   * - E4
     - The host's own Stop (ENABLE cleared with FAULT_IRQ_EN set) raised irq that no
       sequence handled, a reload in the idle state polled BEAM_UPDATE without end, and
       Start after a Stop found RESTART set and raised irq before any strobe.
     - medium
     - Start writes 0x1F to STATUS before the CTRL write that sets ENABLE. A Stop
       sequence writes CTRL with ENABLE, IRQ_EN and FAULT_IRQ_EN at 0 and then clears
       the flags, RESTART being set before the CTRL write ends. Beam update states that
       update bits are taken, and reloads made, only while ENABLE is set.
     - Not testable in the bench, which runs no host software.
   * - E5
     - rst_core_n alone clears CTRL and the flags and irq falls, so a host that waits on
       irq and makes no access during the reset is never told of it and waits without
       bound.
     - medium
     - The interface's rst_core_n row states that CTRL, the flags, the beam models and
       the calibration table are lost, that the block gives no other sign of the reset,
       and that the system that drives rst_core_n must tell the host, which then runs
       Start again. No flag is added.
     - The bench's core reset case of the fault interrupt tests checks that CTRL and
       STATUS read 0 and irq falls within 6 fabric cycles. Telling the host is outside
       the block.
   * - E6
     - No bound tied the rst_smp_n pin to irq, since the rise bound counted from the
       internal flag setting.
     - medium
     - The interface's rst_smp_n row gives irq within 6 core and 4 fabric cycles of the
       pin falling while running with FAULT_IRQ_EN set. The specification's reset table
       derives it: the FIFO's core side resets at once, and through the two-flop
       synchronizer FIFO_RESET sets at the fourth core edge (fifth if the first flop
       goes metastable) and the interrupt level one edge later.
     - The bench checks the FIFO reset's flag and irq from the flag's first read, not
       from the pin; the bound from the pin rests on the derivation.
   * - E7
     - With FIFO_RESET set and FAULT_IRQ_EN at 0, one CTRL write that clears ENABLE and
       sets FAULT_IRQ_EN got 4 fabric cycles from one rule and 8 from another, and the
       4-cycle figure was stated twice.
     - medium
     - The irq bounds stand in one list under "Registers": 4 fabric cycles for a write
       that changes the level as it takes effect, and 8 only for a CTRL write that is a
       stream fault, made while no flag is set and leaving FAULT_IRQ_EN set. The
       separate FAULT_IRQ_EN row and the figures in the CTRL.RATE and CTRL.ENABLE rows
       are removed.
     - The bench's ENABLE-cleared case checks 4 core and 4 fabric cycles from the
       write's end, inside the 8 fabric cycles stated.
   * - E8
     - A STATUS write that clears the last flag at core cycle c, with a new flag setting
       at c + 1, gives a one-core-cycle low pulse of the level that may show on irq, and
       the text covered only the same-cycle case. "Exactly as 0x01" was inexact, since
       ID[7:0] differs.
     - low
     - The STATUS row now allows one low pulse of irq of up to 2 fabric cycles in that
       case, and "Revisions" says that 0x02 with FAULT_IRQ_EN at 0 behaves as 0x01
       except ID[7:0].
     - The bench's meet case sweeps a clearing write from 3 core edges before to 3 after
       a FIFO reset and checks the flag on both sides; the short low pulse is allowed,
       not provoked.
