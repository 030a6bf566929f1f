Dunajec-BF interface specification
==================================

This note gives what is seen at the ports and registers of ``dunajec_bf``, and the
outcome wherever two requests can meet on one address or resource. The function
behind it (arithmetic, epochs, faults, maps) is in the Dunajec-BF specification.

Ports
-----

=================  =====  =====  ==========  ==============================================
port               dir    width  clock       function
=================  =====  =====  ==========  ==============================================
clk_core           in     1      (core_w)    163.68 MHz core clock, south-west corner
rst_core_n         in     1      async       core reset, active low
clk_scan           in     1      (scan)      25 MHz scan clock, south-west corner
clk_smp            in     1      (sample)    forwarded sample clock, west edge
rst_smp_n          in     1      async       sample-side reset, active low
smp_data           in     128    sample      16 elements of 4-bit I/Q
smp_epoch          in     1      sample      high with the first word of each epoch
clk_fab            in     1      (fabric)    100 MHz fabric clock, north edge
rst_fab_n          in     1      async       fabric reset, active low
ahb_hsel           in     1      fabric      AHB-Lite slave select
ahb_haddr          in     14     fabric      byte address
ahb_htrans         in     2      fabric      transfer type
ahb_hwrite         in     1      fabric      write
ahb_hsize          in     3      fabric      transfer size
ahb_hburst         in     3      fabric      burst type, not used
ahb_hprot          in     4      fabric      protection, not used
ahb_hwdata         in     32     fabric      write data
ahb_hready         in     1      fabric      bus ready
ahb_hreadyout      out    1      fabric      slave ready
ahb_hrdata         out    32     fabric      read data
ahb_hresp          out    1      fabric      0 OKAY, 1 ERROR
irq                out    1      fabric      level interrupt, map ready
scan_mode          in     1      static      test mode
scan_en            in     1      scan        scan shift enable
scan_in            in     8      scan        chain inputs
scan_out           out    8      scan        chain outputs
=================  =====  =====  ==========  ==============================================

The front end launches ``smp_data`` and ``smp_epoch`` on the rising edge of
``clk_smp``, and they change 2 to 11 ns after it in W and 2 to 22 ns after it in N.
The block captures them on the next rising edge. The AHB inputs arrive up to 4.5 ns
after the fabric clock at the block's registers, and ``ahb_hreadyout``,
``ahb_hrdata``, ``ahb_hresp`` and ``irq`` are valid 4.0 ns before the next edge. Every
output comes from a register.

Sample interface
----------------

The front end sends one word every ``clk_smp`` cycle. ``clk_smp`` must be derived from
the same reference as ``clk_core`` at exactly a quarter of the W core frequency in W
and an eighth in N (a quarter of the N core clock), with any phase. Phase wander of up
to two sample periods either way is absorbed by the FIFO. A sample clock that runs faster than
this overflows the FIFO, which is a stream fault.

While ``rst_smp_n`` or ``rst_core_n`` is low, or until the release has passed the
sample side's synchronizer (two ``clk_smp`` edges), no word is written into the FIFO.

AHB-Lite slave
--------------

The slave takes single 32-bit transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0)
with ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY.
Bursts are served as single transfers. An access ends with a two-cycle ERROR response
when it:

* has another size or an unaligned address;
* falls outside the regions below, or writes the readout region;
* addresses a register or the beam model memory while the core is in reset, that is
  while ``rst_core_n`` is low and until its release has reached the fabric side (at
  most 10 ``clk_core`` cycles and then 3 fabric cycles after the pin rises, since the
  core clock restarts through the muxes' synchronizers first).

An access that ends with ERROR has no effect.

The slave's outputs take the fabric reset synchronously: from the third ``clk_fab``
edge after ``rst_fab_n`` falls until the release, ``ahb_hreadyout`` is high,
``ahb_hresp`` low and ``irq`` low, whatever state the slave powered up in. Hold
``rst_fab_n`` low for at least three ``clk_fab`` edges. ``scan_out`` follows the last
flop of each chain, which takes a reset, so it is known from the same edge.

================  ====================  ============================================
bytes             region                access
================  ====================  ============================================
0x0000 - 0x00FF   registers             read and write, through the core handshake
0x0200 - 0x03FF   beam model memory     read and write, through the core handshake
0x2000 - 0x3FFF   map readout           read only, one wait state
================  ====================  ============================================

Register and model accesses cross into the core domain by a four-phase handshake and
take a variable number of wait states, typically 6 to 10 fabric cycles in W. An access
to the beam model memory also waits while a weight pass runs, which takes at most
900 core cycles. Back-to-back transfers are accepted, each after the previous one
has ended.

The model memory's 64-bit word ``w`` is at ``0x200 + 8w`` (bits 31:0) and
``0x204 + 8w`` (bits 63:32). Readout macro ``d`` (bin ``d``, or block slot ``d`` in
dump mode) holds address ``a = 32b + l`` at ``0x2000 + 0x800 d + 4a``. A map value is
the 32-bit power sum, and a dump value is ``{dumpQ[15:0], dumpI[15:0]}``. Readout
addresses past ``BEAMS x 32`` hold undefined data.

Registers
---------

Offsets are from 0x0000. Reset values apply after ``rst_core_n``; a fabric reset
changes none of them.

======  ============  ====  =============================================================
offset  name          type  fields
======  ============  ====  =============================================================
0x00    ID            RO    [31:16] 0x4442, [15:8] ``BEAMS``, [7:0] version 0x01
0x04    CTRL          RW    [0] ENABLE, [1] RATE (0 W, 1 N), [2] MAP_MODE (0 maps,
                            1 dumps), [3] IRQ_EN, [5:4] NH_SEL (0 none, 1 NH10, 2 NH20,
                            3 none). Reset 0.
0x08    EPOCH_WORDS   RW    [15:0] words per epoch. Reset 40920. A write below
                            40 x BEAMS (320) stores 40 x BEAMS.
0x0C    MAP_CFG       RW    [11:0] MAP_BLOCKS (a write of 0 stores 1), [19:16]
                            MAP_SHIFT. Reset 250 blocks, shift 0.
0x10    BEAM_UPDATE   RW    [BEAMS-1:0] write 1 sets a beam's update bit, 0 has no
                            effect; read gives the bits still pending. Reset 0.
0x14    ALIGNED       RO    [BEAMS-1:0] beam is aligned. Reset 0.
0x18    STATUS        mix   [0] OVERFLOW, [1] UNDERFLOW, [2] EPOCH_ERROR, [3] FIFO_RESET,
                            [4] RESTART (rate switch or ENABLE cleared while running),
                            sticky, write 1 to clear; [8] RUNNING (run state), [9]
                            PASS_BUSY (weight pass), [16] MAP_READY, [17] MAP_SAT,
                            read only.
0x1C    MAP_VALID     RO    [BEAMS-1:0] valid mask of the last published map, kept
                            after its release.
0x20    MAP_RELEASE   WO    write with bit 0 set clears MAP_READY. Reads 0.
0x24    EPOCH_COUNT   RO    strobes since core reset.
0x28    LOAD_EPOCH    RO    strobe number of the last applied model load.
0x2C    MAP_COUNT     RO    [15:0] maps published, [31:16] maps dropped, each wrapping.
0x30    FAULT_COUNT   RO    [15:0] stream faults, wrapping.
0x34    LOAD_AT       RW    [31:0] strobe number at which pending loads apply (compared
                            for equality with the 32-bit strobe number), 0 for the
                            next pass. Reset 0.
======  ============  ====  =============================================================

Other offsets below 0x100 end with ERROR. Writes to read-only fields are ignored, and
bits not listed read 0 and ignore writes. Where a register write and an internal
event fall in the same core cycle, the write acts first and the event sees its
result, except that a sticky flag set by an event stays set against a write of 1.

``irq`` is ``CTRL.IRQ_EN`` and ``STATUS.MAP_READY``, taken through a synchronizer
into a fabric register. It falls within 4 fabric cycles of the ``MAP_RELEASE`` write
ending, and rises within 4 core and 4 fabric cycles of a map's publication.

Requests that meet
------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
AHB access to the beam model memory while   The access waits until the pass ends. The pass
the weight pass reads it                    therefore sees each 32-bit half wholly old or
                                            new.
Model words written while the beam's        The words are used at the next pass that takes
update bit is set or armed                  the update bit, or at the one that follows if
                                            that pass has started. A load already armed
                                            applies with the values read by its pass.
Calibration written during running          The next pass uses the new table.
Readout port A (map unit) against port B    Port A writes only while MAP_READY is clear.
(host)                                      Reads while MAP_READY is clear return undefined
                                            data. The order of reads is free.
MAP_RELEASE while no map is ready           No effect.
Map finished while MAP_READY is set         The map is dropped and counted in MAP_COUNT.
Dump readout against the map pass on a      Cannot meet: the pass starts after the readout of
dump store macro                            slot 3 and ends before the next readout, since an
                                            epoch holds at least 40 x BEAMS words.
EPOCH_WORDS written while running           The open epoch is judged against the new value
                                            from the next word on.
MAP_CFG written, or MAP_MODE changed        The open map is discarded. A running pass ends
                                            first, and MAP_SHIFT applies from the next pass.
CTRL.RATE changed                           Rate switch (specification, "Rate switch").
CTRL.ENABLE cleared                         Stream fault, then the idle state.
BEAM_UPDATE written during a weight pass    Bits that the pass has already taken are
                                            cleared. A bit set after the pass began waits
                                            for the next pass.
STATUS write 1 to clear at the cycle a      The flag stays set (the new event wins).
flag sets
Two AHB transfers back to back              The second waits until the first has ended.
                                            Order is kept.
rst_core_n alone in mid-traffic             See the specification's reset table. AHB
                                            accesses to core resources end with ERROR until
                                            the release reaches the fabric, then complete
                                            normally.
rst_smp_n alone in mid-traffic              Stream fault. After the release, the first
                                            strobe that follows the refilled FIFO starts
                                            the stream again.
rst_fab_n alone in mid-traffic              An access in progress is abandoned, and a write
                                            in flight may or may not take effect. The core
                                            completes a handshake already started and keeps
                                            running. The slave leaves reset at the second
                                            clk_fab edge after the pin rises. A transfer
                                            that starts before then, even in the first
                                            cycle after the pin rises, is held with wait
                                            states and completes normally afterwards.
                                            clk_fab must run while rst_fab_n is low.
Register access pending at rst_core_n       Ends with ERROR. It is not carried out after
                                            the release.
==========================================  ==================================================

Scan test
---------

Scan test uses ``clk_scan`` on all three clock trees, with ``scan_mode`` held high for
the whole test and ``clk_core``, ``clk_smp`` and ``clk_fab`` stopped. The tester times
the scan pins against the rising edge of ``clk_scan`` at the block's pin:

=========================================  ==============================================
item                                       timing
=========================================  ==============================================
``clk_scan``                               40 ns period (25 MHz), high for 20 ns
``scan_in[7:0]``, ``scan_en``              change 8 to 12 ns after the rising edge
functional inputs                          held at 0 while shifting, applied 8 to 12 ns
                                           after the rising edge before a capture
``scan_out[7:0]`` and every other output   strobed 34 ns after the rising edge, with
                                           1 ns of setup and 1 ns of hold
``rst_core_n``, ``rst_smp_n``,             held high through shift and capture
``rst_fab_n``
=========================================  ==============================================

Each chain shifts on the rising edge of ``clk_scan`` while ``scan_en`` is high, so
``scan_out`` takes the next bit of each chain a few nanoseconds after every rising
edge and holds it until the next one. With ``scan_en`` low, one rising edge captures
the function's next state in every scan flop of all three trees. The test entry sequence and the chains are described in the integration
notes.

Host sequences
--------------

Start: write the calibration table and the beam models, set ``EPOCH_WORDS`` for the
rate, ``MAP_CFG`` and ``CTRL`` with ``ENABLE``, then write every beam's update bit.
The first strobe starts a weight pass, which takes the update bits, and the loads
apply at the second strobe. The epoch that opens there is the first accepted one, and
the first map starts with it.

Beam update: write the beam's four model words, then ``LOAD_AT`` (a strobe number at
least two past ``EPOCH_COUNT``, or 0 for as soon as possible), then its update bit.
Poll ``BEAM_UPDATE`` until the bit clears. The load applies at the strobe that
``LOAD_EPOCH`` gives afterwards.

After any stream fault or a rate switch: reload every beam as above and clear the
sticky flags.

Map readout: on ``irq``, read ``STATUS`` and ``MAP_VALID``, read the readout region
for the valid beams, and write ``MAP_RELEASE``.
