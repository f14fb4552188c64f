Ialomita-DMX specification
==========================

Ialomita-DMX is the coarse analysis channelizer of one wideband ADC. Each
cycle of the main clock it takes eight 12-bit real samples (1,120 MS/s at
140 MHz), spreads them over eight polyphase branches, filters seven of them
with cascades of first-order all-pass sections, and forms bins 1 to 3 of an
8-point transform. Each bin leaves as one complex sub-band sample per clock,
after a frame buffer that adds one frame and a programmable alignment delay.
DC and Nyquist are not formed. The filter bank is the almost-linear-phase
Nth-band all-pass design of *Digital Prototype Filter Alternatives for
Processing Frequency-Stacked Mobile Sub-Bands Deploying a Single ADC for
Beamforming Satellites* (section II.A, equations 1 to 3).

The datapath never stalls. An ADC word whose valid is low enters as zero, so
the latency in cycles is a constant of the design, the same in every instance
and in both revisions. Settings, coefficients and the capture readout are
reached over an AHB-Lite slave on the fabric clock, which is asynchronous to
the main clock.

The RTL was frozen at commit ff30031. From then on an RTL change needs a
reason from a report, a review or a failing test, and its own run record.
One change has followed: the AHB slave records an address phase during the
release of its reset (DR-15 of the design review, run r10). Release 1.3 then
changed the RTL for power, because release 1.2 burned 58.7 mW in the
workload, against the limit of 52.8 mW that came with release 1.3. It gates
the clocks of registers that hold (see "Clock gating" below, and the power
recovery plan), and changes nothing that the ports or registers show. The
RTL is frozen again at that change, under the same rule. Release 1.5
changes it once more, to add the memory self-test of the ten SRAMs (see
"Memory self-test" below), and takes in the slave's gated registers without
their hold multiplexers (DR-60).

The Python model in ``model/`` is the reference. The RTL is bit-exact and
cycle-exact to it at the ports. Every figure in this document that depends on
the number of sections is given for ``SECTIONS`` = 3, with the general form
beside it.

.. contents::
   :local:

Parameters and formats
----------------------

``SECTIONS`` is a parameter of the package ``dmx_pkg`` with the range 2 to 4.
Every value is two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scaling
   * - ADC sample
     - 12 bits
     - integer, -2048 to 2047
   * - branch state (section input and output)
     - 14 bits
     - sample x 2, so one unit is half an ADC step
   * - all-pass coefficient ``a``
     - 10 bits
     - 9 fraction bits, -1 to 511/512
   * - transform output (``sbk_i``, ``sbk_q``)
     - 16 bits
     - one unit is one branch-state unit

Input lanes and commutator
--------------------------

``adc_data`` carries eight samples. Lane j is ``adc_data[12j+11:12j]``, and
lane 0 is the earliest in time, so word k holds samples x[8k] to x[8k+7].

Branch n takes x[8k - n]. Branch 0 takes lane 0 of word k. Branch n (1 to 7)
takes lane 8 - n of word k - 1. The one-word delay of branches 1 to 7 is part
of the filter bank (the z^-n/N delays of equation 1 of the reference), not of
the pipeline. The branch input is the sample times 2, a 14-bit value.

All-pass sections
-----------------

Branch n (1 to 7) is a cascade of ``SECTIONS`` first-order all-pass sections.
Section s (1 to ``SECTIONS``) of branch n has coefficient a(n, s) and computes,
for each branch sample k,

   y[k] = sat14( floor( (a (x[k] - y[k-1]) + 512 x[k-1] + 256) / 512 ) )

where x is the section's input, y its output, and sat14 clamps to -8192 to
8191. This is the transfer function (a + z^-1) / (1 + a z^-1) with the
full-precision sum rounded once, half up, and saturated. The output of section
s is the input of section s + 1. The output of the last section is the branch
output y_n. All section state is zero after a main reset.

Branch 0 is a pure delay of ``SECTIONS`` branch samples: y_0[k] = 2 x[8(k -
SECTIONS)]. With all branches a pure delay, the filter bank is the identity up
to the transform, which is how the all-zero reset coefficients behave (a = 0
gives y[k] = x[k-1]).

Transform
---------

The transform uses the kernel of the reference's analysis bank (equation 1,
W^-nl with W = exp(-j 2 pi / 8)):

   X_l[k] = sum over n = 0 to 7 of y_n[k] exp(+j 2 pi n l / 8),  l = 1, 2, 3

so a tone just above a bin centre leaves its sub-band at a positive frequency.
A real tone at 150 MHz appears in sub-band 0 (bin 1) at +10 MHz, at 290 MHz in
sub-band 1 at +10 MHz, and at 430 MHz in sub-band 2 at +10 MHz.

With d_n = y_n - y_(n+4) and s_n = y_n + y_(n+4) (n = 0 to 3), and the twiddle
constant r = 181 (181/256 for the square root of one half), the full-precision
sums in units of 1/256 are

.. list-table::
   :header-rows: 1

   * - bin
     - real part
     - imaginary part
   * - 1 (sub-band 0)
     - 256 d0 + r (d1 - d3)
     - 256 d2 + r (d1 + d3)
   * - 2 (sub-band 1)
     - 256 (s0 - s2)
     - 256 (s1 - s3)
   * - 3 (sub-band 2)
     - 256 d0 - r (d1 - d3)
     - -256 d2 + r (d1 + d3)

and each part P leaves as sat16(floor((P + 128) / 256)), clamped to -32768 to
32767. The 1/N gain of the reference is not applied. A full-scale real tone at
a bin centre gives about 16,376 in each sub-band, 6 dB below the clamp. Bin 2
never reaches the clamp.

Coefficients
------------

The registers hold a shadow bank, written over the bus, and the active bank,
which the sections use. A main reset clears the active bank to zero. The
shadow bank is never reset, so it is undefined until written.

The default set in ``model/coefficients.py`` is the almost-linear-phase
Nth-band design of the reference (section II.A): branch n's cascade
approximates a delay of ``SECTIONS`` - n/8 branch samples over the passband,
and branch 0 is the pure delay. The passband edge is 42 MHz, 0.3 of the
140 MHz sub-band spacing, so the stopband edge is 98 MHz and 40% of each
sub-band is guard band. The coefficients were fitted by least squares with
minimax reweighting, rounded to 1/512, and then searched over neighbouring
integers for stopband attenuation. ``python3 -m model.coefficients`` prints
the figures of the quantized set, and ``python3 -m model.coefficients design``
repeats the design and reproduces the committed tables.

.. list-table::
   :header-rows: 1

   * - ``SECTIONS``
     - stopband attenuation
     - passband ripple
     - passband phase error
   * - 2
     - 50.87 dB
     - 1.1e-4 dB
     - 0.539 degrees
   * - 3
     - 52.50 dB
     - 1.4e-4 dB
     - 0.563 degrees
   * - 4
     - 53.24 dB
     - 1.0e-4 dB
     - 0.435 degrees

The attenuation is measured over the bands that the other sub-bands occupy
(within 42 MHz of 140, 280, 420 and 560 MHz). Between them the prototype has
the spectral spikes that the reference describes, only 11.6 dB down near
208 MHz, so the stacked input must leave its guard bands empty. Four sections
gain little over three, because a first-order section has one real pole and
the fit would need complex pole pairs.

Coefficient commit
------------------

A write to the commit register starts a four-phase handshake into the main
domain. The main domain, once it sees the synchronized request, pulses
``coef_load`` for one cycle. The pulse runs down a load line of
2 x ``SECTIONS`` - 1 flops shared by the seven branches. If ``coef_load`` is
high in cycle c, the first-stage coefficient of section s loads at edge
c + 1 + 2(s - 1), and its second-stage copy one edge later. Both stages of a
section therefore switch on the same branch sample, and all sections switch on
the same output sample.

The first output sample computed with the new set is the one of the ADC word
captured at edge c + 1 (sample k = c + 1 in the numbering of the latency
section). Every earlier sample uses the old set, every later one the new set.
The section state carried across the switch is whatever the old set left. The
model takes this switch sample as an input.

The acknowledge is set by the last flop of the load line, so the handshake,
and with it the refusal of shadow writes and of a second commit, lasts until
the load has finished. In the base revision ``coef_load`` follows the
synchronized request within three main-clock cycles. The ECO revision defers it
(see `Revision B`_).

Frame timing
------------

A free-running 8-bit frame counter gives each captured ADC word a position 0
to 255. A word captured with ``frame_sync`` high has position 0, whether or
not ``adc_valid`` is high. Any other word has the position of the word before
it plus one, modulo 256. A word of position 0 is the first word of a frame and
carries the frame marker, except the word held in the input register during a
main reset, which has position 0 and no marker.

The counter is locked by the first ``frame_sync`` after a main reset. While it
is locked, a sync at a word that would not otherwise have position 0 realigns
the counter and sets the sticky ``SYNC_ERROR`` flag, and a word that reaches
position 0 without a sync sets the sticky ``SYNC_MISSED`` flag. Frames go on
from the counter when syncs stop, so a missing sync never stalls anything.

Frame buffer and outputs
------------------------

The frame marker travels beside the data through every stage. Each sub-band
sample k is the one formed from the branch samples that the marker of word k
accompanies. It is written into its sub-band's ring at edge
k + 2 x ``SECTIONS`` + 4.

Each sub-band has a ring of 512 entries of 32 bits (``{q, i}``) in two
256x32 SRAMs interleaved by address bit 0. The write address advances by one
per cycle. A main reset restarts it, so that the sample of the first word
taken after the reset, captured at the third ``clk`` edge after ``rst_n``
rises, is written at address 2 x ``SECTIONS`` + 4. A sample carrying the
frame marker is written at the first address of the next half, {not h, 0x00}, where h is bit 8 of the previous write
address, so a marked sample always lands on an address whose low eight bits
are zero. With regular syncs this is the address that the count reaches anyway.
A marker that moves the write address is a realignment.

Each sub-band has an alignment delay d (0 to 255). A sample written at edge W
is on the sub-band's ports after edge W + 258 + d, for one cycle. The read side
reads the ring at an odd distance behind the write, so in every cycle one SRAM
of the pair is written and the other read.

A sample is clean when every ADC word that it depends on was valid, that is
words k - 1 - ``SECTIONS`` to k - 1 for sample k. A counter C per sub-band
counts consecutive clean writes, including the write at the current edge. C is
held at zero while the sub-band is disabled and cleared by a main reset, a
write of a sample that is not clean, a realignment (the realigning write
counts as not clean), and a change of the sub-band's enable or delay.

``sbk_valid`` is high after edge P exactly when C after edge P - 2 is at least
257 + d, that is, when the sample on the ports and the 256 + d samples written
after it are clean and uninterrupted. While ``sbk_valid`` is low, ``sbk_i``,
``sbk_q`` and ``sbk_start`` are low. ``sbk_start`` is high with a valid sample
that was written at an address whose low eight bits are zero, which is the
sample of a frame's first word.

Latency
-------

Latency is the number of clock edges from the edge that captures the ADC word
carrying ``frame_sync`` to the edge that writes the sub-band sample that
``sbk_start`` will mark:

.. list-table::
   :header-rows: 1

   * - stage
     - edges
   * - input register
     - 0 (the reference edge)
   * - all-pass sections, two stages each
     - 2 x ``SECTIONS``
   * - transform, two stages
     - 2
   * - write staging
     - 1
   * - SRAM write
     - 1
   * - total
     - 2 x ``SECTIONS`` + 4 = 10

The specification's limit is 9 + ``SECTIONS`` (12 at three sections). At the
ports, ``sbk_start`` follows the ``frame_sync`` that marked its word by
2 x ``SECTIONS`` + 262 + d edges, so the measured distances at d = 0 and
d = 255 differ by exactly 255. The snapshot shows the latency directly.

Settings and crossings
----------------------

The sub-band enables, the alignment delays and the snapshot and flag commands
are held in the fabric domain and cross in one four-phase handshake, the
settings handshake. The held values are never reset and stay stable while the
request is in flight. The main domain captures all of them when it sees the
synchronized request, applies the commands once, and acknowledges. The main
domain takes the held values at the first ``clk`` edge after its synchronized
request is high (T), the third ``clk`` edge after the ``fab_clk`` edge that
raised the request, or the fourth when the first follows that edge too closely
to capture it. The values and the commands act at A = T + 1: the clean count C
of a sub-band whose enable or delay changed is zero after A, and after A + 1
as well for a sub-band that was disabled, an arming applies at A, and a flag
clear at A keeps an event of a word captured at A - 1 or later. A write to
``CTRL``, ``DELAY``, ``CAPTURE`` or ``STATUS`` while the settings handshake is in
flight waits, with ``hreadyout`` low, until it ends, and then starts a new one.

The commit and the readouts of the active bank and the snapshot use their own
handshakes. Every request and acknowledge crosses through a two-flop
synchronizer, so a setting, a command or a commit never acts in the main
domain before the second ``clk`` edge after the ``fab_clk`` edge that raised
its request. The data beside them is held stable for the whole handshake.

Each domain keeps a synchronized copy of the other's reset state. The main
domain does not take a request while its copy shows the fabric domain in reset.
An access that needs the main domain while it is in reset ends with an error
response, and a handshake that is waiting when the main domain enters reset is
abandoned with an error response.

A main reset ends in the main domain in a handshake of its own. Once its
synchronizers have settled, the main domain turns an epoch bit, which the
fabric synchronizes beside its copy of the main reset state and shows back one
``fab_clk`` edge later. The bit is kept through main resets and cleared only by
the fabric reset, and a main reset that comes before the fabric has shown the
last turn adds no turn of its own. The main domain counts itself running, and
takes requests, only once the fabric shows the bit as turned and every request
is seen low. The fabric's copy of the main reset state shows the reset no later
than the turn, so by then the fabric has seen the reset and dropped every
request that was in flight. Each request therefore has one outcome, the same in
both domains: it is taken and acknowledged with its own acknowledge, or it is
dropped by the fabric and never acts in the main domain. This holds whatever
the ratio of the two clocks and however closely main resets follow each other.

The answer of a read is held through a main reset. A read that the main domain
answered before its reset, and whose acknowledge the fabric still sees, ends
OKAY with that answer; one that it had not answered ends with an error
response. A main reset that meets a settings, commit or self-test handshake in
flight, as the fabric sees it, keeps ``MAIN_RESET`` set until a read of
``STATUS`` has returned it, so the first read that shows the handshake ended
also shows the reset, however short the reset and however slow the polling.

Resets
------

``rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer on their own clock. In test mode the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - event
     - main domain
     - fabric domain
   * - main reset alone
     - pipeline state, active bank, active settings (all sub-bands disabled,
       delays 0), frame counter, flags and capture state cleared; outputs low
     - shadow bank and held settings keep their values; an access that needs
       the main domain, or a handshake that waits on it, ends with an error
       response; read-back of held settings still shows the held values, so
       write them again to apply them
   * - main reset during a self-test
     - the test stops; the macros return to their function with the reset;
       fail flags, first-failure record and ``MBIST_DONE`` cleared
     - ``MBIST_BUSY`` falls once the fabric sees the reset; a start is
       refused until the fabric sees the main domain running again, and a
       ``MAIN_RESET`` that is only kept for a read of ``STATUS`` does not
       refuse it
   * - fabric reset during a self-test
     - the test runs to its end and keeps its result
     - ``MBIST_BUSY`` reads 1 from the third cycle after the reset until the
       test ends; a start in the first two cycles waits, and is then refused
       while the test runs
   * - fabric reset alone
     - keeps running; a commit that it has already taken completes with the
       shadow bank as written, one that it has not taken never happens, so the
       active bank is either all old or all new (in revision B a commit whose
       load still waits for the frame start is cancelled)
     - control flops cleared (bus state, requests, in-flight flags); shadow
       bank and held settings keep their values

A fabric reset never clears the shadow bank or the held settings, so it cannot
change data that the main domain is loading.

The slave's reset ends two ``fab_clk`` edges after the bus's, so a master can
start a transfer while the slave is still in reset. Two flops outside the
reset record an address phase at those two edges and hold ``hreadyout`` low.
While ``fab_rst_n`` is low it masks the two flops, so ``hreadyout`` is high
from the assertion of ``fab_rst_n``, before ``fab_clk`` has cleared them.
The address and direction are kept in registers that have no reset, and the
recorded transfer is decided at the first edge out of reset as if it had just
started. It is therefore never answered or lost while the logic behind the
port is in reset.

Snapshot
--------

A write of 1 to ``CAPTURE`` bit 0 arms the capture. From the next word with
frame position 0, 256 consecutive entries are written to four 256x48 SRAMs.
Entry i holds the ADC word captured at edge c + i (c is the edge of the marked
word, data as entered, so zero for an invalid word) and the three sub-band
samples written to the frame buffers at edge c + i, whether or not the
sub-band is enabled. Entry 2 x ``SECTIONS`` + 4 thus holds the sub-band samples
of the marked word. ``CAPTURE_BUSY`` is high from the arming until the last
entry is written, and ``CAPTURE_DONE`` from then until the next arming. Reading
the snapshot while ``CAPTURE_BUSY`` is high ends with an error response.

The two flags cross through separate synchronizers, so the main domain never
changes them at the same edge: its done rises at the edge after the last entry
is written and its busy falls one edge later, and an arming raises busy one
edge before done falls. The fabric shows ``CAPTURE_BUSY`` as busy and not done.
A read therefore shows at most one of the two, and neither only before the
first arming or when a self-test has abandoned the capture.

Memory self-test
----------------

A memory built-in self-test (MBIST) tests all ten SRAMs at the main clock.
Software starts it over AHB and reads the result there. Every macro is
tested in parallel with the same operation in every cycle, through a select
in front of its functional ports, so every path of the test uses the arcs
that the macro's timing model characterizes (``A_CLK`` to ``A_DOUT``, and
setup and hold of ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` at
``A_CLK``). The macros' BIST port group stays tied off, because the model
gives ``A_DOUT`` no arc from ``A_BIST_CLK`` and ``A_BIST_EN`` no timing at
all, so a read through it would be untimed. ``A_BM`` and ``A_DLY`` stay tied
high, since the function never drives them.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro m
     - instance
     - words
   * - 0 to 5
     - frame buffer of sub-band k = m / 2, SRAM b = m mod 2
       (``g_subband[k].u_frame_buffer.g_bank[b]``; SRAM 0 holds the even
       ring addresses)
     - 256 x 32
   * - 6, 7
     - snapshot, ADC word halves (``u_snapshot.g_half[0]`` and ``[1]``)
     - 256 x 48
   * - 8, 9
     - snapshot, sub-band halves (``u_snapshot.g_half[2]`` and ``[3]``)
     - 256 x 48

Algorithm
~~~~~~~~~

The test runs March C- over the 256 words of every macro, first with a
solid background and then with a checkerboard, so it makes 2 x 10 x 256 =
5,120 operations, one per cycle. Every read is compared in full, all 32 or
48 bits.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each word
     - operations n (within a background)
   * - 0
     - up
     - write 0
     - 0 to 255
   * - 1
     - up
     - read 0, write 1
     - 256 to 767
   * - 2
     - up
     - read 1, write 0
     - 768 to 1279
   * - 3
     - down
     - read 0, write 1
     - 1280 to 1791
   * - 4
     - down
     - read 1, write 0
     - 1792 to 2303
   * - 5
     - up
     - read 0
     - 2304 to 2559

"Up" runs the address from 0 to 255 and "down" from 255 to 0. Operation
n = 2560 g + j of background g (0 solid, 1 checkerboard) is the j-th of the
table. In a two-operation element the read and the write of one word are
consecutive, the read first. Value v written to or expected from address a
is, in bit i of the word:

- background 0: v in every bit;
- background 1: v XOR (i mod 2) XOR (a mod 2), so bit 0 of address 0 holds
  v and the bits alternate along the word and from word to word.

Background 1 is a logical checkerboard. The macros' column multiplexing
decides where those bits lie in the array, so it is not known to be a
physical checkerboard. Two bits of equal parity in one word always hold the
same value, so a coupling between them is not detected.

A read fails when any bit differs from the value expected. Each macro has a
fail flag, set by its first failing read and kept to the end of the test. The
first failure of the whole test is recorded with its macro, address, element
and background. When several macros fail at the same operation, the lowest
macro number is recorded. The test always runs to its end, so every flag
reflects the whole test. The flags, the record and ``MBIST_DONE`` are
cleared when the next test is taken and by a main reset, and are kept
otherwise. A register in the main domain holds the OR of the flags
(``MBIST_FAILED``), which the fabric reads through its own synchronizer.

Control
~~~~~~~

A write of 1 to ``MBIST`` bit 0 starts a four-phase handshake into the main
domain, like a commit. ``MBIST_BUSY`` is set by the start write itself. The
main domain takes the synchronized request at an edge S, the third ``clk``
edge after the ``fab_clk`` edge that raised the request or the fourth when the
first follows that edge too closely to capture it, when it is running and no
test is in progress. At S it clears the fail flags, the first-failure record
and ``MBIST_DONE``, and the controller is busy from S to S + 5126.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - S
     - the test is taken; results cleared
   * - S + 1
     - the hold reaches the frame buffers and the snapshot (``H``)
   * - S + 3 + n
     - the macros carry out operation n (n = 0 to 5119)
   * - S + 4 + n
     - the read data of operation n is registered beside each macro
   * - S + 5 + n
     - the compare of operation n is registered beside each macro
   * - S + 6 + n
     - the controller's fail flags and first-failure record take it
   * - S + 5126
     - the controller is idle; ``MBIST_DONE`` is set and the acknowledge
       raised
   * - S + 5127
     - the hold falls at the frame buffers and the snapshot
   * - S + 5128
     - the first functional access of the macros again

A test therefore takes 5,126 main-clock cycles from its take to its end:
36.61 us at 140 MHz and 32.04 us at 160 MHz. The crossings add two to three
fabric cycles before ``MBIST_DONE`` reads 1, so software sees the whole test
in about 36.7 us (32.1 us in the grade). ``MBIST_BUSY`` falls when the
handshake has ended.

A write to ``MBIST`` is decided in its address phase, like a commit, so the
written data does not matter. It is refused with an error response while a
test is in progress as the fabric sees it (``MBIST_BUSY``, which counts a
start write completing at that edge) and while the main domain is in reset.
A write of 0 that is not refused does nothing. A
start while sub-bands are enabled or a capture is armed is allowed. The
filter, the transform and the frame timing keep running during a test, and
coefficient commits go on as usual.

Behaviour during a test
~~~~~~~~~~~~~~~~~~~~~~~

The hold ``H`` is high after every edge from S + 1 to S + 5126. While it is
high the frame buffers' and the snapshot's macros belong to the test, so
functional writes are lost and functional reads return test data.

- Sub-band outputs. Each frame buffer holds its clean count C at zero at
  every edge at which ``H`` was high before it, that is edges S + 2 to
  S + 5127, exactly as if the sub-band were disabled. By the rule of the
  frame buffer, ``sbk_valid``, ``sbk_start``, ``sbk_i`` and ``sbk_q`` are low
  after every edge from S + 4 until valid returns. With clean samples, the
  first write counted again is the one at S + 5128, and ``sbk_valid`` rises
  at edge S + 5386 + d, so the outputs are low for 5,382 + d cycles. The
  first sample on the ports is the one written at S + 5128, and the first
  ``sbk_start`` marks the first frame start written at or after that edge.
  Every sample after the return equals the one that a run without the test
  would give, because the datapath and the write address never stop.
- Snapshot. The snapshot sees the test after every edge from S to
  S + 5126 (the controller's busy flag or ``H``). At S + 1 its capture state
  is cleared (``CAPTURE_BUSY`` and ``CAPTURE_DONE`` low), because the test
  overwrites the snapshot SRAMs. An arm applied at edges S + 1 to S + 5127
  is ignored. A snapshot read that the snapshot would issue to its macros at
  those edges ends with an error response, and one issued at S or earlier
  reads the macros at S + 1, before the test does, and is answered
  normally. A capture armed at S + 5128 or later writes its first entry at
  S + 5130 at the earliest, after the macros have returned. After a test the snapshot
  SRAMs hold the test's last values, not captured data, so arm a new capture
  before reading. The snapshot's read registers hold all four 48-bit macro
  outputs, so every read of the test is compared in full.
- Coefficients. A commit during a test loads as usual, and the filter
  switches to the new set at its switch sample.

A main reset during a test stops it at once: the hold falls with the reset,
and the flags, the record and ``MBIST_DONE`` are cleared. The fabric sees
``MAIN_RESET``, drops the request, and ``MBIST_BUSY`` falls. A fabric reset
during a test does not stop it. The test runs to its end and keeps its
result. Its acknowledge is then high for one cycle with the request already
low, and the fabric does not use it. The fabric keeps a synchronized copy of
the hold ``H``, which falls one edge after ``MBIST_DONE`` rises, so the
fabric never sees the test neither busy nor done. ``MBIST_BUSY`` reads 1
while the fabric does not yet know the main domain's state (the first two
cycles after the fabric reset) and from then on until the test has ended.

Shift mode
~~~~~~~~~~

While ``scan_en`` is high every macro is disabled (``A_MEN`` low, forced
after the select), so that shifting cannot write the SRAMs, and every clock gate is transparent. The
controller's flops and the stage and compare flops beside the macros are on
the eight existing chains (main domain on chains 0 to 6, the fabric's start
handshake on chain 7).

Structure and timing
~~~~~~~~~~~~~~~~~~~~

The controller ``mbist`` sits in the main domain. It holds the operation
counter, the March sequence, the fail flags and the first-failure record, and
broadcasts one operation per cycle (enable, write, address, and the value of
the even and of the odd bits) to four groups: the three frame buffers on the
east edge and the snapshot column in the west. Each group registers the
operation once, in its channel beside the macro pins, and each SRAM wrapper
selects between that stage and its functional inputs with ``H``. Each group
also compares the read data that its functional read registers already take
from ``A_DOUT``, and registers one fail bit per macro, which runs back to the
controller. The paths, at 7.142 ns (6.25 ns in the grade), slow corner:

.. list-table::
   :header-rows: 1

   * - path
     - what limits it
   * - controller to a group's stage
     - wire only, up to about 1.5 mm from the controller to the far
       frame-buffer channel
   * - stage, select, macro inputs
     - the macro's setup (at most 0.97 ns on ``A_MEN``, ``A_WEN``, ``A_REN``,
       at most -0.07 ns on ``A_ADDR``) and hold (up to 1.38 ns on
       ``A_ADDR``, 1.08 ns (256x32) and 1.25 ns (256x48) on ``A_DIN``,
       0.94 ns on the enables); a short path in the channel, which needs
       hold delay as the functional inputs do, best placed after the select
       so that both share it
   * - ``A_CLK`` to ``A_DOUT`` to the read register
     - the functional read path itself (5.26 to 5.57 ns in the macro);
       the test adds nothing to it
   * - read register, compare, fail bit
     - 32 or 48 XOR and an OR tree, inside the group
   * - fail bit to the controller's flags and record
     - wire up to about 1.5 mm and a ten-input priority select
   * - controller results to the read answer
     - the existing read handshake's result register

The select costs each functional path into the SRAMs one multiplexer, about
0.2 ns at the slow corner, on paths that had over 4 ns of slack in release
1.4. It adds no logic between ``A_DOUT`` and its register. The grade runs
the same paths at 6.25 ns.

Power
~~~~~

The controller, the stages and the compares sit behind clock gates that
open only for a test, so in the workload they cost little more than the
select multiplexers on the frame-buffer inputs, which switch with the
function. The workload limits (52.8 mW, 59.8 mW in the grade) apply to the
workload, and the self-test is not part of it. During a test all ten macros
are accessed in every cycle, while in the workload the snapshot SRAMs are
idle. From the macros' access energy at the typical corner (48.4 pJ a write
and 37.8 pJ a read for a 256x48 macro) the snapshot column then adds about
24 mW at 140 MHz and 28 mW at 160 MHz, so the block draws about 75 mW
(85 mW in the grade) for the 37 us of a test. This is an estimate from the
Liberty figures, not a simulated figure. Allow for it in the chip's supply,
or run the test while the payload draws less elsewhere.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - use
   * - ``clk``
     - 140 MHz
     - 7.142 ns
     - the datapath, frame buffers, snapshot and the main side of every
       handshake
   * - ``fab_clk``
     - 50 MHz
     - 20 ns
     - the AHB-Lite slave, shadow bank and held settings

In the shift mode both clocks run at 25 MHz. The two clocks are asynchronous.
No path inside one clock has a multicycle or false-path exception.

The 160 MHz speed grade runs ``clk`` at 6.25 ns (1,280 MS/s), with the same
function, ports and latency of 10 cycles, in the same outline. The document
"160 MHz speed grade" describes its layout and the one register copy that it
adds.

Clock gating
~~~~~~~~~~~~

Registers that hold for long stretches sit behind clock gates, each an
instance of ``clock_gate`` with ``scan_en`` on its test enable. A gate opens
in the cycle before every edge at which its registers may load, so the
registers behave as if the clock ran and an enable held them.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - section coefficient gates (two in each section)
     - first- and second-stage digit registers
     - their load line, or the main reset
   * - ``u_snapshot.u_gate_stage``
     - ``adc_stage``, ``subband_delay``, ``subband_stage``
     - an arm, or ``CAPTURE_BUSY`` (``busy``), or the main reset
   * - ``u_snapshot.u_gate_read``
     - ``read_stage``
     - the cycle in which the macros deliver a read (``read_pending[1]``),
       the self-test hold ``H``, or the main reset
   * - ``u_snapshot.u_gate_sram``
     - the four snapshot SRAMs
     - the registered macro enable (``sram_enable``) or ``H``
   * - ``u_snapshot.u_gate_test``
     - the snapshot's self-test stage and compare registers
     - the controller busy, ``H``, or the main reset
   * - ``u_frame_buffer.u_gate_read`` of each sub-band
     - the read path, from ``read_select`` to the output registers
     - the sub-band enabled (``enable_last``), ``at_threshold``, the output
       valid, ``H``, or the main reset
   * - ``u_frame_buffer.u_gate_test`` of each sub-band
     - the frame buffer's self-test stage and compare registers
     - the controller busy, ``H``, or the main reset
   * - ``u_mbist.u_gate``
     - the controller's sequence, fail flags and first-failure record
     - a take, the controller busy, or the main reset
   * - ``u_ahb_regs.g_shadow[N].g_word[S].u_gate``
     - the shadow word of branch N + 1, section S + 1
     - a coefficient write to that word that completes with an OKAY response
   * - ``u_ahb_regs.u_gate_enable``, ``u_gate_delay``, ``u_gate_command``
     - held enable, held delay, held command
     - a write of ``CTRL``, a write of ``DELAY``, any settings write, each
       completing with an OKAY response (a refused or waiting write opens
       no gate)
   * - ``u_ahb_regs.u_gate_address``
     - the recorded address phase
     - an address phase taken (``accept`` and not waiting)
   * - ``u_ahb_regs.u_gate_read_data``
     - ``hrdata``
     - a read answer, or the fabric reset

Every register behind a gate loads at each edge at which its gate is open,
without a further enable, so no gated flop keeps a hold multiplexer. The
held command is written at every settings write, with the bits that the
write does not set cleared.

A disabled sub-band keeps its write address and write data running, so its alignment and the snapshot's sub-band samples do not depend
on the enable.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is high, and its core holds
the standard cells and the SRAMs at 53% utilization. With the three-section
netlist (535,354 um2 of cells at synthesis and 580,331 um2 of SRAM) the core
needs 2,105,000 um2. The die height H then solves
(1.5 H - 2 x 10.08) (H - 2 x 11.34) = 2,105,000 um2, rounded to whole rows
of 3.78 um and sites of 0.48 um. The margins of 10.08 um and 11.34 um only
hold the edge pins and the strap ends, because the chip grid feeds the block
from above and the block has no supply ring.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 1803.06 x 1202.04 um (2.167 mm2)
   * - core
     - (10.08, 11.34) to (1792.80, 1190.70) um, 2.102 mm2
   * - utilization at the floorplan
     - 53.07%
   * - keep-out
     - (406.08, 706.86) to (795.84, 1096.20) um, a 389.76 um square, 7.00% of
       the die, centred at (600.96, 901.53) um, that is one third of the width
       from the west edge and one quarter of the height from the north edge

The keep-out for the chip's process and total-dose monitor is a hard
placement blockage and a routing blockage on Metal1 to Metal3. Metal4 and
above cross it.

The six frame-buffer SRAMs stand on the east edge in three pairs, sub-band 0
at the top. In each pair the upper SRAM is R0 and the lower MX, so both pin
rows face the channel between them, and sub-band k leaves the east edge at
the mouth of channel k, because the SRAMs block Metal1 to Metal4. A channel
allows 0.4 um for each net that crosses it on Metal2 and Metal4: 154 nets
need 64.26 um. The four snapshot SRAMs form one column of two pairs in the
south-west corner, below the keep-out, with 206 nets and 83.16 um per
channel, which leaves the south edge free for the bus and test pins. The
ADC lanes enter on the west edge in branch order.

The power grid has Metal1 rails cut at the keep-out, Metal5 straps 2.0 um
wide every 60.48 um across the core and every 20.16 um over the SRAMs (whose
supply pins are on Metal4), and TopMetal1 straps 4.0 um wide every 60.48 um
as the block's supply pins. TopMetal2 belongs to the chip grid, whose
crossings with the TopMetal1 straps feed the block. Signals route on Metal2
to TopMetal1. The layout flow in ``flow/`` derives every coordinate from the
netlist's area and checks each channel against its nets.

Self-test placement
~~~~~~~~~~~~~~~~~~~

The self-test keeps the outlines, the keep-out, the SRAM places and the pin
order of release 1.4 in all three floorplans, so its cells raise the
utilization instead of the die. No region binds its cells. The stage,
select and compare cells of a group connect only to that group's macro pins
and read registers, so the placer puts them in the group's channels: the
three frame-buffer channels on the east edge (x from 1376 um in revision A
and the grade, from 1235 um in the compact outline) and the two channels of
the snapshot column in the south-west. The controller connects to all four
groups, to the start handshake in the AHB slave and to the read answer, and
is placed between them in the south of the core. From there the far
frame-buffer channel (sub-band 0, the top one) is about 1.5 mm away in
revision A and the grade and about 1.4 mm in the compact outline, the
snapshot channels about 0.6 to 0.9 mm. One register stage on the way out
and one on the way back carry that distance, so no test path crosses the
die in less than one cycle and none needs an exception.

The estimate before synthesis is about 1,100 cells: one multiplexer for each
SRAM input that the test drives (about 490), one XOR for each compared bit
(384) with the OR trees behind them, and about 200 flops for the controller,
the stages and the compares. At about 17,000 um2 that adds some 0.8 points
of utilization to revision A and the grade and 1.0 point to the compact
outline, which starts at 62.77%. Synthesis gives the actual figures, which
the run records keep.

Scan and test
-------------

Every flop is a scan flop. Chains 0 to 6 hold main-domain flops and chain 7
the fabric-domain flops, and no chain mixes clocks. ``test_mode`` bypasses both
reset synchronizers, so the tester holds the resets. Every clock gate takes
``scan_en`` on its test enable. No chain ends on a synchronizer's first stage. While
``scan_en`` is high the SRAM wrappers hold ``A_MEN`` low, so no macro is
accessed while the chains shift.

Revision B
----------

Revision B is the one functional change after netlist freeze. A commit's load
is deferred to the next frame start of the free-running frame counter. The
main domain sets a pending flop at the edge after it takes the request, and
raises ``coef_load`` in the first later cycle whose captured word has
position 255, provided that the synchronized request is still high. The word
captured at the end of that cycle counts to position 0 and is the first one
computed with the new set, so with regular syncs the new set starts exactly
at a marked word. A frame start in the cycle of the take itself does not
load. The load therefore comes 1 to 256 cycles after the take, and
2 x ``SECTIONS`` - 1 cycles later the last section has switched. The
latency is unchanged. Revision B is built as a metal-only change on
revision A's layout, from spare cells that revision A carries
(``doc/spares.rst``).

Only the counter's own count predicts a frame start, because ``frame_sync``
is registered before it is used. A word that a realigning sync puts at
position 0 does not load. The realignment restarts the wait, and the load
comes at the next count from 255 to 0, 256 words after that sync. With
``frame_sync`` held low the counter keeps running, so the load comes within
256 cycles of the take. Syncs that keep realigning the counter less than
256 words apart, or ``frame_sync`` held high, hold the load back until they
stop. ``SYNC_ERROR`` shows the condition, and a fabric reset cancels the
waiting commit.

The pending flop is cleared by the load and also in every cycle in which the
synchronized request is low, and the acknowledge is held clear at that
level. The main side's in-flight flag falls with the synchronized request, so
a commit cancelled before its load never blocks a later one. A fabric reset
during the wait therefore cancels the commit, because it drops the request.
The active bank stays all old, and a shadow write after the reset can never
meet a load. Only a frame start within the two or three cycles in which the
fall of the request is still being synchronized starts the load, which then
runs down the whole line. From the assertion of the fabric reset to the last
section's load that takes at most 2 + 2 x ``SECTIONS`` - 1 = 7 cycles
(50 ns at three sections), before the earliest shadow write after the reset
can land (100 ns).

A main reset while the load is pending, or while it runs down the line,
clears the pending flop, the line and the acknowledge together with the
active bank, as for any main reset. The fabric then sees ``MAIN_RESET`` and
drops the request, so ``COMMIT_BUSY`` and ``LOAD_PENDING`` fall while the
active bank is zero.

``STATUS`` bit ``LOAD_PENDING`` is the fabric's own commit request flop, or
the commit write completing at that edge. The flop is set by the commit
write and cleared by the synchronized acknowledge, which follows the last
load of the line. ``LOAD_PENDING`` therefore reads 1 from the transfer right
after the commit write until after the load, and never 0 while the load is
still to come, however close the frame start is to the commit. It does not
cross from the main domain's pending flop, which the fabric would see only
about 60 ns after the commit write. Because the acknowledge follows the last
load, shadow writes and a second commit are refused until the deferred load
has finished. With regular syncs or none, ``LOAD_PENDING`` falls at most
about 2 us after the commit write, which software can use as its time-out.
