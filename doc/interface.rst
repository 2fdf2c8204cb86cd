Kenai-ifd interface
===================

This is what the chip sees at the ports and registers of ``ifd``. It is
complete enough to verify the block from. The functions behind it are in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 155 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low
   * - ``chn_valid``
     - in
     - 1
     - ``clk``
     - west
     - a vector is offered
   * - ``chn_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the vector offered
   * - ``chn_data``
     - in
     - 200
     - ``clk``
     - west
     - vector (see Vector format)
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - a report is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - the controller takes the report
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - report (see Report format)
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - east
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - east
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - east
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - east
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - east
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - east
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - east
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - test mode
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional operation. The RTL
ties ``scan_out`` low; the chains are stitched in the layout.

Both streaming links use valid/ready: a transfer happens on a rising edge
of ``clk`` where valid and ready are both 1. ``chn_ready`` does not depend
on ``chn_valid`` in the same cycle. Once ``rpt_valid`` is 1 it stays 1,
with ``rpt_data`` unchanged, until the report is taken or the core is
reset.

Vector format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 24b+11 to 24b
     - beam b sample, I (two's complement), b = 0 to 7
   * - 24b+23 to 24b+12
     - beam b sample, Q
   * - 196 to 192
     - channel tag, 0 to 23
   * - 199 to 197
     - ignored

Report format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4 to 0
     - channel
   * - 7 to 5
     - rank of the eigenvalue (K to 6)
   * - 10 to 8
     - beam of origin
   * - 16 to 11
     - block-floating exponent e (two's complement)
   * - 40 to 17
     - eigenvalue in the scaled units of the working matrix (two's
       complement); the covariance sum's eigenvalue is this x 2^e
   * - 41
     - saturated: a sum of this channel saturated in this window
   * - 53 to 42
     - window sequence: the number of this channel's windows that closed
       before this one since the last core reset, modulo 4096 (0 for the
       first)
   * - 63 to 54
     - zero

The reports of one channel leave in ascending rank order. Channels leave
in the order in which their windows close (0 to 23 when all 24 close in
one round). An overwriting window takes the place of the window that it
overwrote.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` held.
2. The block performs the access in the core domain and raises
   ``reg_ack``, with ``reg_rdata`` valid for a read (0 for a write).
3. The controller drops ``reg_req``.
4. The block drops ``reg_ack``.

``reg_rdata`` holds its value until the next acknowledge. The inputs are
sampled only while the block captures an access, so they may change after
``reg_ack`` rises. Only ``reg_wdata[23:0]`` is used, because no register
has more than 24 writable bits. An access takes about 6 ``reg_clk`` and 4
``clk`` cycles. A new request is taken no earlier than the cycle after
``reg_ack`` falls. A controller that drops ``reg_req`` before ``reg_ack``
rises gets no acknowledge for that access, which may or may not have been
performed.

The handshake needs ``clk`` to run at least twice as fast as ``reg_clk``
(155 against 50 MHz in ``func``), because after a register reset a capture
waits two further ``reg_clk`` cycles for an acknowledge level of the
interrupted access to settle. The register port is not used in ``shift``.

Each access is performed at most once in the core domain, and
acknowledged at most once, for that access only. Without a register reset
and with ``reg_req`` held until ``reg_ack``, it is performed and
acknowledged exactly once.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset while an access waits for the core
     - the access is performed after the core reset ends, on the reset
       values, and then acknowledged
   * - core reset after the core has performed an access, before
       ``reg_ack``
     - the access is not repeated; ``reg_ack`` rises once the core reset
       has ended; read data are those of the access
   * - register reset during an access, before ``reg_ack``
     - ``reg_ack`` and ``reg_rdata`` clear; the access may or may not have
       been performed, but is never performed twice; the block takes no
       access until ``reg_req`` has fallen, so an access that was cut off
       is not acknowledged
   * - register reset while ``reg_ack`` is 1
     - ``reg_ack`` clears; the access is not repeated, and the block takes
       no access until ``reg_req`` has fallen
   * - core reset while ``reg_ack`` is 1
     - ``reg_ack`` stays 1 until ``reg_req`` falls, and the access is not
       repeated
   * - ``reg_ack`` and resets
     - ``reg_ack`` does not rise while the register domain is in reset, nor
       from the third ``reg_clk`` edge after the core's synchronized reset
       rises until the cycle after that reset ends; the core's state
       reaches the register domain through a two-flop synchronizer

Each reset pin passes a two-flop synchronizer in its own domain. The
synchronizer's output rises on the second rising edge after the pin falls,
and the flops behind it clear on the third. The output falls on the second
edge after the pin rises, and an access may start in the first cycle after
that. ``chn_ready`` and ``rpt_valid`` are 0 from the third ``clk`` edge
after ``rst_n`` falls until the third edge after it rises, and a vector
taken up to the third edge is discarded with the open windows. The
register domain is the same with ``reg_ack``. At power-up and after scan
shift, ``reg_rst_n`` must be low for at least three ``reg_clk`` cycles,
with ``reg_clk`` running, before ``rst_n`` rises.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Writes to registers marked r or rc are ignored, and only a read of
DIAG_HEAD latches the diagnostic window. Reserved bits read 0 unless
marked read-write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CONTROL
     - rw
     - 0x0000_0002
     - [0] enable; [3:1] K, the number of wanted carriers (0 to 7);
       [4] rotation skip in the respin, reserved in the base revision;
       [7:5] reserved; bits 7 to 4 are read-write in both revisions
   * - 0x01
     - WINDOW
     - rw
     - Nmin
     - [12:0] window length N in vectors; a write is clipped to the
       range [Nmin, 4096], with Nmin = 256 x 4 / ROT_UNITS rounded up (256,
       342, 512 or 1,024 for 4 to 1 units), and reads back clipped; bits
       above 12 of the write are ignored; the reset value is Nmin
   * - 0x02
     - THRESHOLD
     - rw
     - 0x0000_0040
     - [15:0] M, unsigned with 4 fraction bits (reset 4.0)
   * - 0x03
     - FLOOR
     - rw
     - 0x0000_0016
     - [23:0] F, unsigned, in scaled eigenvalue units
   * - 0x04
     - STATUS
     - rc
     - 0
     - sticky flags, cleared by a read: [0] tag range error; [1] tag
       sequence error; [2] report dropped; [3] overrun; [4] saturated
       snapshot; [5] accumulator overflow in the respin, 0 in the base
       revision
   * - 0x05
     - TAG_RANGE_COUNT
     - rw
     - 0
     - [15:0] vectors dropped for a tag above 23, saturating; a write
       clears it
   * - 0x06
     - TAG_SEQUENCE_COUNT
     - rw
     - 0
     - [15:0] sequence errors, saturating; a write clears it
   * - 0x07
     - DROP_COUNT
     - rw
     - 0
     - [15:0] reports dropped at a full FIFO, saturating; a write clears it
   * - 0x08
     - OVERRUN_COUNT
     - rw
     - 0
     - [15:0] windows that closed while the channel's previous snapshot
       was queued or not yet read in full by the loader, saturating; a
       write clears it
   * - 0x09
     - CONFIG
     - r
     -
     - [2:0] ROT_UNITS; [7:4] SWEEPS; [15:8] revision, 0x01 in both
       revisions (see Revisions)
   * - 0x0A
     - CHANNEL_CYCLES
     - r
     - 0
     - [15:0] channel_cycles of the last decomposition
   * - 0x10
     - DIAG_HEAD
     - r
     - 0
     - a read latches the diagnostic window of the last decomposed
       channel and returns: [4:0] channel; [10:5] exponent; [11]
       saturated; [12] valid (a channel has been decomposed since reset);
       [27:16] window sequence
   * - 0x11 to 0x18
     - DIAG_RANK0 to DIAG_RANK7
     - r
     - 0
     - of the window latched at the last read of DIAG_HEAD, rank r =
       address - 0x11: [23:0] eigenvalue; [26:24] beam; [29:27] column

Where two events meet on one register in one cycle:

- a flag that is set in the cycle of the STATUS read that clears it stays
  set (the read returns the old value, and the new event is kept);
- a counter that counts in the cycle of a write that clears it reads 0
  afterwards (the write wins);
- a write to CONTROL, WINDOW, THRESHOLD or FLOOR takes effect in the cycle
  after the access; WINDOW is taken up by each channel at the start of
  its next window, and K, M and F at each channel's test.

The reset value of FLOOR (22) comes from the reference model, as
:doc:`specification` explains.

Revisions
---------

The metal-only respin adds the rotation skip and the overflow flag to the
base revision and changes nothing else that the ports show. The revision
field of CONFIG is 0x01 in both. Firmware tells the two apart by the
chip's stepping register, which lies outside this block.

.. list-table::
   :header-rows: 1

   * - revision
     - ``CONFIG[15:8]``
     - ``CONTROL[4]``
     - ``STATUS[5]``
   * - base
     - 0x01
     - read-write, no effect
     - reads 0
   * - respin
     - 0x01
     - rotation skip enable
     - overflow flag

With ``CONTROL[4]`` at 0 and no accumulator overflow, the respin behaves
exactly as the base.

Rotation skip
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - access
     - reset
     - function
   * - ``CONTROL[4]``
     - rw
     - 0 (core reset)
     - 1: a rotation whose off-diagonal element a has a magnitude
       below 4,975 (2^13 / K18) in the units of the working matrix is the
       identity and writes nothing to A or V; 0: only a rotation with
       a = 0 is skipped

Each rotation samples the bit once, at its angle setup, so a write during a
decomposition acts from the next rotation on. A core reset clears the bit,
and a register reset keeps it.

Overflow flag
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - access
     - reset
     - function
   * - ``STATUS[5]``
     - rc
     - 0 (core reset)
     - 1: an accumulator sum was written saturated since the last STATUS
       read or core reset; sticky, cleared by a STATUS read

The flag is set one cycle after a lane registers the overflow of a sum,
which can be long before the channel's window closes and sets
``STATUS[4]``.
A read of STATUS clears all six flags together.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - STATUS read in a cycle without an overflow
     - the read returns the flag, and the flag is 0 afterwards
   * - STATUS read in the cycle in which a new overflow reaches the flag
     - the read returns the old value, and the flag is 1 afterwards
   * - core reset alone
     - the flag clears
   * - register reset alone
     - the flag is unchanged; a STATUS read that the reset cut off clears
       it only if the core performed that read (see Register port)
   * - base revision
     - ``STATUS[5]`` reads 0 always

Firmware
~~~~~~~~

Firmware uses the respin's bits only on a chip whose stepping register
names the respin. On the base revision a write of ``CONTROL[4]`` has no
effect and ``STATUS[5]`` reads 0, so the same code does no harm there.

- To enable the skip, write CONTROL with bit 4 set and enable and K as
  wanted, for example 0x13 for enable with K = 1. A read of CONTROL
  returns the bit. Writing it between decompositions, or with enable at 0,
  keeps all rotations of a decomposition on one setting.
- To watch for overflow, read STATUS and test bit 5. A 1 means that at
  least one sum saturated since the previous STATUS read, and the read has
  cleared it together with the other flags, so firmware keeps whatever it
  needs of all six bits from that one read.
