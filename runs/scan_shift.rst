Scan shift and four-state reset runs
====================================

The routed ``dunajec_bf`` has eight scan chains, stitched by location, with
29,877 scan flops and two lockup latches (sample to core in chain 0, core to
fabric in chain 7). Two short simulations of the project's own run beside the sign-off
command:

- ``make scan-shift`` enters test mode on the routed netlist and shifts
  patterns through every chain.
- ``make reset-xcheck`` runs the RTL in four states from power-up through its
  resets and a few bus accesses.

Both print a ``PASS`` or ``FAIL`` line and exit non-zero on a failure.
``scan-shift-bad`` and ``reset-xcheck-bad`` run the same testbenches on a bad
input and pass only when the check fails. Logs are in build/sim/.

Scan shift
----------

The netlist runs in the simulator with the kit's cell and memory models, at
zero delay and from an unknown state. ``clk_core``, ``clk_smp`` and ``clk_fab``
stay stopped throughout, so every tree must run from ``clk_scan``. The
testbench follows the entry sequence of the integration notes (section "Test
mode"):

#. The three resets are driven low, then ``scan_mode`` is raised.
#. ``clk_scan`` (40 ns) runs for eight cycles, and the resets are released.
#. With ``scan_en`` high, each chain is loaded with alternating bits and then a
   single one at a place of its own, and is flushed with zeros.
#. ``rst_core_n`` is pulsed low for three scan cycles while ``clk_scan`` runs.
#. 256 random bits and 256 ones with a single zero are shifted in and flushed.

Every bit that leaves a chain is compared with the bit that went in exactly
its length earlier. A chain that shifted one flop too few or too many, or
whose tree stopped after the reset pulse, fails on the first bits of a block.
The lengths are traced in the netlist by tests/scan_chains.py, from each
``scan_out`` back to its ``scan_in`` through buffers, inverter pairs, delay
cells and the lockup latches. They must differ by one flop at most and match
the stitch report (build/flow/scan_chains.txt), or the target stops before the
simulation. A netlist older than the report was refused this way while the
flow was being rebuilt.

The run on the routed netlist of run route_4 (build/flow/final.v), the same as
on run route_3:

=====  ======  ============  =====
chain  length  bits checked  wrong
=====  ======  ============  =====
0      3735    7982          0
1      3735    7982          0
2      3735    7982          0
3      3735    7982          0
4      3735    7982          0
5      3734    7984          0
6      3734    7984          0
7      3734    7984          0
=====  ======  ============  =====

::

    PASS scan_shift: 8 chains, 15469 cycles

No bit was lost behind the clock trees at zero delay, so the kit's flop
models run unchanged, with no delay added on Q.

Four-state reset run
--------------------

Every input of the RTL but the clocks starts unknown. After 31 ns the three
resets are asserted together with the clocks running, and from the third
fabric edge after that ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and
``scan_out`` are sampled in the middle of every fabric cycle (the interface
defines the slave's outputs from that edge of a fabric reset). The resets
are released at unrelated phases. Then 17 accesses follow: reads of ``ID``,
``CTRL``, ``EPOCH_WORDS`` and ``STATUS`` against their reset values, writes
and reads of ``LOAD_AT``, ``CTRL`` and one beam model word, a read outside
every region (ERROR), a readout read, a fabric reset alone (``LOAD_AT``
kept) and a core reset alone (``LOAD_AT`` and ``CTRL`` cleared). Read data
must be known and equal to the expected value on every register and model
read. Readout data is undefined until a map is written, so only its response
is checked. The run takes about a second on the RTL. It also runs on the
routed netlist (``make reset-xcheck XCHECK_NETLIST=build/flow/final.v``),
where no ``if`` statement can hide an unknown value.

Run route_4 (RTL of commit 0d64149, its routed netlist), the same as on run
route_3:

::

    RTL:     17 accesses, 220 output samples, 0 with an unknown bit
             PASS reset_xcheck: no unknown control output after reset, 17 accesses
    netlist: 17 accesses, 220 output samples, 0 with an unknown bit
             PASS reset_xcheck: no unknown control output after reset, 17 accesses

Bad inputs
----------

==================================  ===========================================  ======
target and input                    what the check saw                           result
==================================  ===========================================  ======
``scan-shift-bad`` (flip)           one expected bit of chain 5 inverted         FAIL, 1 bit wrong
``scan-shift-bad``                  ``rst_core_n`` never released                FAIL, 18,008 bits wrong
(``SCAN_BAD=no_release``)
chain 5 given as 3735 flops         every block one cycle early                  FAIL, 3,863 bits wrong
``reset-xcheck-bad``                ``rst_fab_n`` unknown until its release      FAIL, 2,863 samples unknown
(no_fab_reset), RTL
``reset-xcheck-bad``, netlist        the same                                     FAIL, 3,544 errors
==================================  ===========================================  ======

Findings
--------

On the routed database of run route_2 the RTL run passed, but the same
testbench on the routed netlist failed, with ``ahb_hreadyout`` and
``scan_out[7]`` unknown from reset to the end:

::

    50.0 ns: unknown output: hreadyout x hresp 0 irq 0 scan_out x0000000
    17 accesses, 3508 output samples, 3508 with an unknown bit

- ``ahb_hreadyout`` came from ``u_ahb_slave.hreadyout_q``, which took its
  reset synchronously through a branch that depended on ``state`` and
  ``hold_age``, each chosen from its own value, so an unknown state stayed
  unknown in gates. The RTL's ``if`` takes the else branch on an unknown
  condition and hid this. In the RTL of commit 0d64149 a transfer captured
  in reset sets a two-stage shift register, and in reset the state follows
  the capture and that register alone.
- ``scan_out[7]`` was the Q of ``u_ahb_slave.hs_wdata[28]``, a data register
  without reset, so it was unknown in functional mode until a write. The
  stitch now ends each chain on a flop with a reset (chain 7 on
  ``u_ahb_slave.u_irq_sync.stage2``).
- After both mends, sampling from the second fabric edge of the reset still
  found ``ahb_hreadyout`` unknown once, at 50 ns: a two-stage shift register
  from an unknown start needs the third edge. The interface now states that
  edge, and the run samples from it.

Not checked
-----------

- Capture cycles with ``scan_en`` low, and leaving test mode.
- Shift timing and the lockup latches' hold margin, since the simulation runs
  at zero delay.
- ``ahb_hrdata`` of readout reads, and the datapath outputs of a running
  stream.
