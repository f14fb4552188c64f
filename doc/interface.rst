Ialomita-DMX interface
======================

This is what you see at the block's ports and registers. The processing is
described in the specification; this document gives every port, every
register, and the outcome wherever two requests meet on one address or
resource. A cycle number n in this document means the interval after clock
edge n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - west
     - main clock, 140 MHz
   * - ``rst_n``
     - in
     - async
     - west
     - main reset, active low
   * - ``adc_data[95:0]``
     - in
     - ``clk``
     - west
     - eight 12-bit samples, lane j in bits 12j+11 to 12j, lane 0 earliest
   * - ``adc_valid``
     - in
     - ``clk``
     - west
     - the word is valid; an invalid word enters as zero
   * - ``frame_sync``
     - in
     - ``clk``
     - north
     - one-cycle pulse with the first ADC word of each 256-word frame
   * - ``sbk_i[15:0]``, ``sbk_q[15:0]`` (k = 0, 1, 2)
     - out
     - ``clk``
     - east
     - sub-band k (bin k+1), in-phase and quadrature; zero while not valid
   * - ``sbk_valid``
     - out
     - ``clk``
     - east
     - the sample on ``sbk_i`` and ``sbk_q`` is valid
   * - ``sbk_start``
     - out
     - ``clk``
     - east
     - the sample is the first of a frame
   * - ``fab_clk``
     - in
     -
     - south
     - fabric clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - async
     - south
     - fabric reset, active low
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``fab_clk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``fab_clk``
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - south
     - scan shift enable, test mode (reset bypass); low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift mode
     - south
     - scan chains 0 to 7

The ADC, frame sync and sub-band ports have a register at the pin with no
logic ahead of it (inputs) or behind it (outputs). The AHB outputs leave from
registers (``hreadyout`` through one gate, with ``fab_rst_n`` masking the
two parking flops), and the AHB inputs are decoded
in the cycle in which they are sampled, because a zero-wait response must
depend on the address phase. Port budgets are in the constraints.

Each reset ends inside the block at the second edge of its own clock after
the pin rises. Hold each reset low for at least two cycles of its own clock.
The first ADC word that the datapath takes is captured at the third ``clk``
edge after ``rst_n`` rises.

``fab_rst_n`` is the reset of the bus, so no transfer may start while it is
low, and ``hreadyout`` is then high, from the assertion of ``fab_rst_n`` on. The slave records an address phase at
every ``fab_clk`` edge after ``fab_rst_n`` rises, including the first and
second, at which its own reset has not yet ended. A transfer recorded at one
of those two edges waits with ``hreadyout`` low and is decided at the third
edge as if its address phase were there. No transfer is therefore answered
or lost while the slave is in reset.

Bus transfers
-------------

The slave follows AHB-Lite. A transfer starts in an address phase with
``hsel``, ``hready`` and ``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY are
ignored, so ``htrans[0]`` is not read. Only word transfers are supported:
``hsize`` is not read, ``haddr[1:0]`` are ignored, and every write writes the
whole word. A plain register answers with no wait state. An error is the
usual two-cycle response (``hresp`` high with ``hreadyout`` low, then both
high), and ``hrdata`` is not defined with it. Unmapped addresses read as zero and ignore writes, with an OKAY
response, and so do writes to read-only registers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 0x444D00nn
     - bits 7:0 hold ``SECTIONS``
   * - 0x0004
     - ``CTRL``
     - R/W, held
     - undefined
     - bits 2:0 enable sub-bands 2 to 0; bits 31:3 read as zero
   * - 0x0008
     - ``DELAY``
     - R/W, held
     - undefined
     - alignment delays d0 (bits 7:0), d1 (15:8), d2 (23:16); bits 31:24
       read as zero
   * - 0x000C
     - ``CAPTURE``
     - W, held
     - 
     - a write with bit 0 set arms the snapshot; reads as zero
   * - 0x0010
     - ``COMMIT``
     - W
     - 
     - a write with bit 0 set commits the shadow bank; reads as zero
   * - 0x0014
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x0018
     - ``MBIST``
     - R, W
     - 0
     - a write with bit 0 set starts the memory self-test; bits below
   * - 0x001C
     - ``MBIST_FAIL``
     - R, handshake
     - 0
     - bit m is the fail flag of macro m (0 to 9); bits 31:10 read as zero
   * - 0x0020
     - ``MBIST_FIRST``
     - R, handshake
     - 0
     - the first failure: address (bits 7:0), element (10:8), background
       (11), macro (15:12), and bit 16 set once a failure is recorded
   * - 0x0100 + 16(n-1) + 4(s-1)
     - ``COEF[n][s]``
     - R/W
     - undefined
     - shadow coefficient of branch n (1 to 7), section s (1 to ``SECTIONS``),
       bits 9:0; bits 31:10 read as zero
   * - 0x0200 + 16(n-1) + 4(s-1)
     - ``ACTIVE[n][s]``
     - R, handshake
     - 0
     - active coefficient, as ``COEF``
   * - 0x2000 + 32 i + 4 w
     - ``SNAPSHOT[i][w]``
     - R, handshake
     - undefined
     - snapshot entry i (0 to 255), word w (table below)

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``COMMIT_BUSY``
     - a commit is in flight; set by the commit write itself and cleared when
       its handshake has ended
   * - 1
     - ``LOAD_PENDING``
     - revision B: a commit has been written and its load has not yet
       finished; zero in revision A. A main reset that drops a waiting
       commit also clears it, and the first read that shows it cleared then
       has ``MAIN_RESET`` set, with the active bank zero
   * - 2
     - ``SETTINGS_BUSY``
     - the settings handshake is in flight
   * - 3
     - ``CAPTURE_BUSY``
     - armed or capturing
   * - 4
     - ``CAPTURE_DONE``
     - 256 entries captured since the last arming
   * - 5
     - ``SYNC_ERROR``
     - sticky, a frame sync realigned the locked frame counter; write 1 to clear
   * - 6
     - ``SYNC_MISSED``
     - sticky, a frame started without a sync while locked; write 1 to clear
   * - 7
     - ``MAIN_RESET``
     - the main domain is in reset, as the fabric sees it; also kept set
       after a main reset that met a settings, commit or self-test handshake
       in flight, until a read of ``STATUS`` has returned it

``MBIST`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``MBIST_BUSY``
     - a self-test is in flight; set by the start write itself, cleared when
       the test has ended and its handshake is over
   * - 1
     - ``MBIST_DONE``
     - a test has run to its end; cleared when the next test is taken and by
       a main reset
   * - 2
     - ``MBIST_FAILED``
     - at least one fail flag is set; read it with ``MBIST_DONE``

Bits 1 and 2, and the part of bit 0 that follows the main domain's test,
are synchronized from the main domain like ``STATUS`` bits 3 to 7. For two
fabric cycles after the fabric reset ends, ``MBIST_BUSY`` reads 1 and bits 1
and 2 read 0. ``MBIST_FAIL`` and ``MBIST_FIRST`` show the test's progress
while it runs and its result after it, until the next test is taken or a
main reset. Macro numbers and the March
elements are those of the specification's "Memory self-test" section.

Bits 3 to 7 are synchronized from the main domain and lag it by two to three
fabric cycles. Clearing bits 5 and 6 goes through the settings handshake. A
flag event of a word captured at A - 1 or later, where A is the edge at which
the clear acts (specification, "Settings and crossings"), stays set. For two
fabric cycles after the fabric reset ends, bits 3 to 6 read 0 and
``MAIN_RESET`` reads 1. After a main reset, ``MAIN_RESET`` stays 1 until the
fabric has shown the main domain that it saw the reset and the main domain has
seen every request low (specification, "Settings and crossings"), so a request
left from before the reset, or raised before the fabric saw it, is never
taken. If the reset met a settings, commit or self-test handshake in flight,
``MAIN_RESET`` then stays 1 until a read of ``STATUS`` has returned it; the
read that returns it clears that part. ``CAPTURE_BUSY`` reads as the main
domain's busy and not done, so a read never shows both capture flags set and
never both clear after an arming, unless a self-test abandoned the capture.

Every write to ``CTRL``, ``DELAY``, ``CAPTURE`` or ``STATUS`` starts a settings
handshake that carries all held values. The held values are undefined after
power-up, so start with a write of ``CTRL`` with every enable off, then write
``DELAY``, and only then enable sub-bands, arm a capture or clear flags. A
disabled sub-band ignores its delay, so the first write applies no undefined
value that reaches a port. A sub-band's clean count is cleared only when
its enable or delay actually changes. A capture starts at the first word of
frame position 0 captured at or after the edge that applies the arming.

Snapshot words:

.. list-table::
   :header-rows: 1

   * - w
     - contents
   * - 0, 1, 2
     - ``adc_data`` bits 31:0, 63:32, 95:64
   * - 3, 4, 5
     - sub-band 0, 1, 2 as {q, i}
   * - 6, 7
     - zero

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to ``COEF`` while ``COMMIT_BUSY``
     - error response; the shadow bank is unchanged
   * - write to ``COMMIT`` while ``COMMIT_BUSY``
     - error response; no second commit. The busy and reset errors are
       decided in the address phase, so they apply whatever the written data
   * - read of ``STATUS`` in the transfer right after a commit write
     - ``COMMIT_BUSY`` reads 1
   * - write to ``CTRL``, ``DELAY``, ``CAPTURE`` or ``STATUS`` while
       ``SETTINGS_BUSY``
     - waits with ``hreadyout`` low until the handshake ends, then is written
       and starts its own handshake; back-to-back writes are therefore applied
       in order and none is lost
   * - read of ``ACTIVE`` during a commit
     - returns the old or the new value of that coefficient; the order is free
   * - read of ``SNAPSHOT`` while ``CAPTURE_BUSY``
     - error response
   * - read of ``SNAPSHOT`` while the settings handshake is in flight
     - waits until that handshake ends; a snapshot read right after an arming
       write therefore sees ``CAPTURE_BUSY`` and gets an error response. A
       read of ``ACTIVE`` does not wait
   * - ``CAPTURE`` armed while ``CAPTURE_BUSY``
     - restarts the capture at the next frame start
   * - write to ``COMMIT``, ``CTRL``, ``DELAY``, ``CAPTURE`` or a ``STATUS``
       clear, or read of ``ACTIVE`` or ``SNAPSHOT``, while the main domain is
       in reset
     - error response; held values and the shadow bank are unchanged
   * - main reset while such a transfer waits
     - error response; the handshake is abandoned. A read that the main
       domain had already answered may instead end OKAY with that answer,
       never with other data
   * - main reset while a commit is in flight
     - ``COMMIT_BUSY`` clears; the active bank is zero after the reset
   * - fabric reset while a commit is in flight
     - the main domain either completes the load with the written shadow bank
       or never starts it; with a reset of at least two ``fab_clk`` cycles,
       ``COMMIT_BUSY`` reads 1 until any load it started has finished
   * - a transfer whose address phase is at the first or second
       ``fab_clk`` edge after ``fab_rst_n`` rises, with ``hready`` from this
       slave or from another one
     - waits with ``hreadyout`` low, then gets the response and effect of the
       same transfer with its address phase at the third edge
   * - a transfer in the first cycle after the fabric reset ends (address
       phase at the third ``fab_clk`` edge after ``fab_rst_n`` rises)
     - answered normally; one that needs the main domain waits two cycles
   * - a transfer in the first cycle after the main reset ends, as the
       fabric sees it
     - answered normally once the fabric sees the main domain running; until
       then as during the reset. ``MAIN_RESET`` reads 0 from then, unless it
       is kept for a read of ``STATUS``
   * - write to ``MBIST`` while ``MBIST_BUSY``, including a second start
       right behind the first
     - error response, whatever the written data; no second test
   * - write to ``MBIST`` while the main domain is in reset
     - error response; no test
   * - write to ``MBIST`` in the first two cycles after the fabric reset ends
     - waits with ``hreadyout`` low until the main state is known, then is
       refused if the main domain's test still runs, and otherwise starts one
   * - read of ``MBIST`` in the transfer right after a start write
     - ``MBIST_BUSY`` reads 1
   * - self-test started while sub-bands are enabled
     - allowed; ``sbk_valid``, ``sbk_start``, ``sbk_i`` and ``sbk_q`` are low
       from edge S + 4 and valid returns at edge S + 5386 + d (S is the
       main-domain take), 5,382 + d cycles after it fell
   * - self-test started while a capture is armed or running
     - allowed; the capture is abandoned, and ``CAPTURE_BUSY`` and
       ``CAPTURE_DONE`` read 0 from the test on
   * - ``CAPTURE`` armed during a self-test
     - the write is answered normally and the arm is ignored; ``CAPTURE_BUSY``
       stays 0
   * - read of ``SNAPSHOT`` during a self-test
     - error response; a read that the main domain took before the test
       began is answered with the data before the test
   * - ``COMMIT`` during a self-test
     - the commit and its load go on as usual
   * - read of ``MBIST_FAIL`` or ``MBIST_FIRST`` during a self-test
     - the flags and record so far
   * - read of ``MBIST_FAIL`` or ``MBIST_FIRST`` while the main domain is in
       reset
     - error response, as for ``ACTIVE``
   * - read of ``MBIST_FAIL`` or ``MBIST_FIRST`` while the settings
       handshake is in flight
     - answered without waiting, as for ``ACTIVE``
   * - main reset during a self-test
     - the test stops; ``MBIST_DONE``, ``MBIST_FAIL`` and the record read 0
       after the reset
   * - fabric reset during a self-test
     - the test completes; ``MBIST_BUSY`` reads 1 until it ends, then
       ``MBIST_DONE`` reads 1 with the result
   * - ``frame_sync`` missing
     - frames go on from the counter; ``SYNC_MISSED`` is set
   * - ``frame_sync`` early or late
     - the counter and the write address realign; ``SYNC_ERROR`` is set; each
       sub-band's valid drops for 257 + d samples

Timing at the sub-band ports
----------------------------

For a sample written into the ring at edge W, the ports show it after edge
W + 258 + d. ``sbk_start`` follows the ``frame_sync`` that marked its ADC word
by 2 x ``SECTIONS`` + 262 + d edges (268 + d at three sections). After an
enable, a change of delay or a realignment, the first valid sample is the one
written at the first clean write, so valid rises 258 + d edges after that
write at the earliest, provided the 256 + d writes after it are clean too.
The two samples that the rule for ``sbk_valid`` still shows after a change of
enable or delay are read at the old delay, and the rule takes the old d for
them.
