Amravati-BCP specification
==========================

Amravati-BCP is the baseband coprocessor of the modem. It runs FFTs, complex
multiply-accumulates, Viterbi branch metrics, add-compare-select with
traceback, and bit manipulation (scrambling, convolutional encoding with
puncturing, block interleaving) on data held in four sample banks. A host
programs it over AHB-Lite on ``hclk``. Samples arrive on a 64-bit stream on the
west edge and results leave on a 64-bit stream on the east edge, both on
``core_clk``. The block is one flat level, ``bcp``, in ASAP7, with ``core_clk``
at 1.0 GHz at SS (0.63 V, 100 C). The ports, registers and descriptor format
are in the interface note. The arithmetic follows the split adder array and
branch-metric equations of the reference paper (Jung and Sunwoo, "Novel
Reconfigurable Coprocessor for Communication Systems", section II.2.1, Fig. 3
to 6) and its bit-manipulation structure (section II.2.2, Fig. 9), with lanes
that run a full butterfly every cycle.

Operation
---------

The host writes kernel descriptors into the configuration memory and the
twiddle rows into the twiddle window, then writes a descriptor index to
``START``. The configuration manager reads the descriptor (one cycle at the
memory, one to register it) and the sequencer runs the kernel. A descriptor
with its chain flag names a successor, which is fetched and run when the
kernel finishes, so that a receive chain runs without the host. Completion sets
``STATUS`` bits and can raise ``irq``.

Every kernel reads one bank set and writes the other, or reads both (cmac).

.. list-table::
   :header-rows: 1

   * - Kernel
     - Reads
     - Writes
     - Rate at LANES = 4
   * - load
     - sample stream
     - destination set
     - 64 bits a cycle
   * - unload
     - source set, natural or bit-reversed order
     - result stream
     - 64 bits a cycle
   * - fft
     - set R and the twiddle tables
     - set 1 - R, swapping every stage
     - 4 butterflies a cycle
   * - cmac
     - both sets
     - accumulators, then one word of a set
     - 4 complex MACs a cycle
   * - bm
     - soft symbols
     - branch-metric words
     - 4 trellis steps a cycle
   * - acs
     - branch-metric words
     - decisions to the survivor memory, decoded bits to a set
     - one trellis step in 4 cycles
   * - bmu
     - source set
     - destination set
     - 32 input bits a cycle (scramble, encode)

load, unload and bmu use no lane and keep these rates at LANES = 2.

Data formats
------------

A sample is complex Q1.15: real part in bits 15:0, imaginary part in bits
31:16, both two's complement. A word is one 128-bit bank row and holds four
samples, sample ``p`` in bits ``32p+31:32p``. A set holds 512 words (2,048
samples). Word ``w`` of a set lies in bank ``parity(w)`` of that set, row
``w >> 1``, where ``parity`` is the XOR of the nine bits of ``w``. Set 0 is
banks 0 and 1, set 1 is banks 2 and 3. Two words whose indices differ in one
bit therefore always lie in different banks.

Bit streams (soft symbols aside) are packed from bit 0 of the first word
upwards: stream bit ``n`` is bit ``n mod 128`` of word ``offset + n / 128``.
A final partial word is padded with zeros.

Kernels
-------

load and unload
~~~~~~~~~~~~~~~

load takes ``2 x count`` beats from the sample stream. Beat ``2m`` is the low
half and beat ``2m + 1`` the high half of word ``offset + m``. unload sends
``count`` words as ``2 x count`` beats, low half first. In bit-reversed order
(flag set, ``L = log2 N``) it sends the N samples of an FFT result held at word
0 of the source set in natural frequency order: sample ``k`` is read from
position ``bitrev_L(k)``, and the count field is ignored (N / 2 beats). The
beats pass through an eight-entry result FIFO in front of the registered
``r_out`` beat. A beat that finds the FIFO empty and the beat register free or
being taken goes straight into the register, so an unload gives one beat a
cycle while ``r_out_ready`` is high. The AGU issues a read only while the
FIFO's free entries exceed its reads of the last seven cycles.
An unload finishes when its last beat has been taken.

fft
~~~

The FFT is radix 2, decimation in time, natural-order input and bit-reversed
output. For N = 2^L (L = 6 to 11) held at word 0 of set R, stage ``s`` (s = 0
to L - 1) has span ``S = N / 2^(s+1)``. Group ``g`` of the stage covers
positions ``2gS`` to ``2gS + 2S - 1``, and every pair ``(i, i + S)`` in it uses
twiddle ``W^k`` with ``k = bitrev(g) x S x (2048 / N)``, where ``bitrev`` is
over ``log2(N / 2S)`` bits, so that ``k`` lies in 0 to 1,023 on the 2,048-point
scale. Stage s reads set ``R xor (s mod 2)`` and writes the other set at the
same positions, so the result of an odd L lands in set ``1 - R`` and of an even
L in set R. Output position ``i`` holds ``X[bitrev_L(i)] / N``.

The butterfly, with a and b the two samples and W the twiddle (conjugated for
the inverse transform), is computed to the bit as follows:

1. Products (M1, M2): ``pr = Wr x br - Wi x bi`` and ``pi = Wr x bi + Wi x br``,
   exact, in 34-bit two's complement (Q3.30 with two guard bits).
2. Butterfly (BF): ``u = (a << 15) + p`` and ``v = (a << 15) - p`` for each of
   the real and imaginary parts, exact in 34 bits.
3. Scaling (RS): each of the four values ``t`` is divided by 2^16 with
   round-half-to-even and saturated to -32,768 to 32,767:
   ``q = t >> 16`` (arithmetic), ``r = t mod 2^16``, add 1 to q when
   ``r > 2^15`` or when ``r = 2^15`` and q is odd, then saturate.

The output is ``a' = u``, ``b' = v``. Each stage therefore scales by one half.

Twiddle table
~~~~~~~~~~~~~

The four 256 x 64 tables hold identical contents. At LANES = 4 lane ``l``
reads table ``l``. At LANES = 2 lane ``l`` reads table ``2l`` in the first of
the two cycles of a word pair and table ``2l + 1`` in the second, so that each
lane draws on the two tables of its own half of the die and every FFT reads all
four tables. Row ``r`` holds
``W^(2r)`` in bits 31:0 and ``W^(2r+1)`` in bits 63:32, in the sample format,
for ``W^k = cos(2 pi k / 2048) - j sin(2 pi k / 2048)``. Each part is
``round(32767 x value)`` with halves rounded away from zero, so every entry
lies within plus and minus 32,767 and 1.0 is stored as 32,767. For ``k`` of 512
to 1,023 the lane reads ``W^(k-512) = c + js`` and uses ``W^k = s - jc``. For
the inverse transform it uses the conjugate. No swap or negation can overflow.
The host writes the table through the twiddle window (row r at words 2r and
2r + 1), and the same row goes to all four tables. The host must write parts
within plus and minus 32,767.

Rounding bound. Each stage rounds each part once, with an error of at most
half an LSB (2^-16 of full scale) and a variance of 1/12 LSB^2. A later stage
adds two such errors and halves them, so the variance after many stages tends
to ``(1/12) / (1 - 1/2) = 1/6`` LSB^2 and the RMS error to 0.41 LSB. The
twiddle table, which stores 1.0 as 32,767, adds a systematic error of up to
1.6 LSB on ``W x b`` at full scale, which raises the RMS error a little for
small N. A worst-case sum of these errors grows with L and says little, so we
hold the model to the statistics instead. On random inputs of up to half scale
(2^17 output parts for each N and direction) the error in each part against
``DFT(x) / N`` must stay below 0.5 LSB RMS and below 3 LSB at most, which is
about seven standard deviations. ``model/check_fft.py`` applies this for N = 64
to 2,048, forward and inverse, and fails on a single twiddle entry perturbed by
1,000 (``--perturb-twiddle 300,1000``).

cmac
~~~~

cmac forms ``sum x[n] x y'[n]`` over the ``4 x count`` samples, with x from set
0 starting at the source offset and y from set 1 starting at the destination
offset, and ``y' = conj(y)`` when the flag is set. The products are exact
(Q2.30, 34-bit guard). Sample positions are split by ``n mod 4`` into four
partial sums ``P0`` to ``P3``, each accumulated in order of n with saturation to
32 bits after every add (separately for the real and imaginary parts). The
result is ``sat32(sat32(P0 + P1) + sat32(P2 + P3))``. It is written to
``CMAC_RE`` and ``CMAC_IM`` and as one word, real part in bits 31:0 and
imaginary part in bits 63:32 and zeros above, to the word named in parameter
word 3. The write happens after the last read, so it never meets a read of the
same bank.

bm
~~

Soft symbols are signed 8-bit values, larger meaning a received 1. Trellis step
``t`` takes its soft symbols from the 32-bit slot ``t mod 4`` of word
``offset + t / 4``: byte 0 for coded bit 0, byte 1 for coded bit 1, byte 2 for
coded bit 2 (rate 1/3 only), byte 3 ignored. Each soft value is first clipped
to plus and minus ``C``, with C = 42 at rate 1/2 and C = 28 at rate 1/3. The
branch metric of codeword ``c`` (coded bit i is bit i of c) is

``bm(c) = sum over i of (C - s_i if c_i = 1 else C + s_i)``,

the distance form of the reference's Fig. 5 equations. It lies in 0 to 168 at
either rate. Step t's eight metrics form 64 bits, metric c in byte c (bytes 4 to
7 are zero at rate 1/2), written as half ``t mod 2`` of output word
``dst_offset + t / 2``.

acs
~~~

The code has constraint length 7 and 64 states. The encoder state ``s`` holds
the previous six input bits with ``s[0]`` the most recent. For input bit b the
window is ``w = (s << 1) | b`` (7 bits, w[0] = b), coded bit i is
``parity(w & g_i)``, and the next state is ``w & 63``. The generators are
tap masks in window order. The 802.11 code (133, 171 octal) has
``g0 = 0x6D`` and ``g1 = 0x4F``; the LTE third generator (165 octal) is
``g2 = 0x57``.

Step t's branch metrics are read from half ``t mod 2`` of word
``src_offset + t / 2``, as bm writes them, and must lie in 0 to 168.

Path metrics are 12-bit modulo numbers. New state ``n = 2j + b`` has the
predecessors ``j`` and ``j + 32``. With candidates
``c0 = pm[j] + bm(code(j, b))`` and ``c1 = pm[j + 32] + bm(code(j + 32, b))``,
the decision is 1 when ``(c0 - c1) mod 4096`` read as a signed 12-bit number is
positive, and the new metric is ``c1`` when the decision is 1 and ``c0``
otherwise (ties keep j). The compare takes the sign of
``(pm_a - pm_b) + (bm_x - bm_y)``, computed beside the two adds.

At the start every metric is 0, or with the known-start flag state 0 is 0 and
the others 1,024. The compare is right while the true difference of two
candidates stays below 2,048. The branch metric is at most 168, so in steady
state the spread of the metrics is at most ``6 x 168`` and two candidates
differ by at most ``7 x 168 = 1,176``. From a known start the largest
difference is ``1,024 + 6 x 168 = 2,032``. Both stay below 2,048. The model
checks the true candidate difference at every step of every case.

The metrics are held in a ping-pong file of two banks of 64 registers. In
each step one bank is read and the other written, and the two swap at the end
of the step. Each lane runs two butterflies a cycle, so 16 states are updated
a cycle and a step takes 4 cycles at LANES = 4 (8 at LANES = 2). In cycle
``c`` of a step, lane ``l``, butterfly ``b`` reads old states
``j = 8c + 2l + b`` and ``j + 32`` and writes new states ``2j`` and ``2j + 1``
(at LANES = 2, ``j = 4c + 2l + b`` over 8 cycles). Each butterfly input
therefore selects one of four registers of the read bank over a step (eight
at LANES = 2). At LANES = 4 the states that lane ``l`` reads were written in
the previous step by lanes ``l / 2`` and ``2 + l / 2``, and at LANES = 2 by
both lanes, which is the cross-lane shuffle. The decisions of a step form one
64-bit word, bit n for new state n, written with the write mask to survivor
address ``t mod 128``.

Every acs begins with one warm-up step, which writes the start metrics into
the write bank through the same write pattern and writes no decisions.

The traceback decodes the steps in blocks of 32. Block ``B`` (steps ``32B`` to
``32B + 31``) is decoded by a traceback that starts in state 0 at step
``e = min(32B + 95, T - 1)`` and reads the decision words from step e down to
step 32B. At each step t the decoded bit is ``state[0]`` and the previous state
is ``(state >> 1) | (d_t[state] << 5)``. Only the bits of block B are kept.
The decoded bits are written as a bit stream from the destination offset.

bmu
~~~

The bit-manipulation unit reads a bit stream of ``count`` bits from the source
set and writes the result stream to the destination set. ``BMU_BITS`` gives
the number of output bits.

- Scramble. Parameter word 3 [15:0] is the tap mask T and word 4 [15:0] the
  seed. The sequence is ``x[n] = parity(T & {x[n-1], ..., x[n-16]})`` with bit
  i of T the tap at lag ``i + 1``, and seed bit i is ``x[-1-i]``. Output bit n
  is ``d[n] xor x[n]``. The 802.11 scrambler (``x^7 + x^4 + 1``) has
  ``T = 0x0048``.
- Encode. Word 3 holds the generators as for acs and [24] selects rate 1/3.
  The encoder starts in state 0. Word 4 [11:0] is the keep mask and [15:12] the
  puncturing period P (1 to 4 input bits). Coded bit i of input bit n has index
  ``q = (n mod P) x k + i`` (k = 2 or 3) and is sent when bit q of the mask is
  set. 802.11 rate 3/4 uses P = 3 and mask ``0b100111`` (bits 0, 1, 2, 5).
- Interleave. Word 3 [4:0] is the number of rows R (1 to 16) and [12:8] the
  number of columns C (1 to 24). Within each block of ``R x C`` bits, input bit
  ``rC + c`` becomes output bit ``cR + r``. count must be a multiple of
  ``R x C``.

Scramble and encode take 32 input bits a cycle. Interleave fills a block and
then drains it.

Lane pipeline
-------------

The butterfly pipeline runs nine edges from the edge that loads the read
address at the macro to the edge at which the macro writes the result:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - AG
     - read address registered at the sample banks and twiddle tables
   * - 1
     -
     - SRAM access
   * - 2
     - RD
     - read data registered at the macro
   * - 3
     - M1
     - read crossbar, Booth partial products, compression to four rows
   * - 4
     - M2
     - compression to two rows and carry-propagate add, four products
   * - 5
     - CP
     - complex product, two adds
   * - 6
     - BF
     - sum and difference, four adds
   * - 7
     - RS
     - halving with round-half-to-even, saturation
   * - 8
     - WR
     - write crossbar into the write registers at the macro
   * - 9
     -
     - SRAM write

The A operand is delayed alongside M1 to CP. A stage of N = 2,048 issues 256
read cycles, and the next stage starts once the last write of the previous
one has reached the macro. At LANES = 2 a stage issues 512 cycles, and the WR
stage gathers the two half words of each row before it writes (the tenth
cycle). cmac uses M1 to CP and accumulates in BF. bm clips the soft values in
M1 and forms the eight metrics with paired 16-bit adds in M2, and its words
are written five edges after the address. At LANES = 4 with an odd
destination offset the two output words of a cycle would share a bank, so bm
then runs two steps a cycle instead of four.

The add-compare-select loop takes one cycle from path-metric register to
path-metric register: the read select, the two 12-bit candidate adds with the
compare formed beside them in carry-save form, the select, and the write. The
bank and cycle selects are decoded a cycle early and registered one-hot, so
the read select is a single AND-OR of 8 registers at LANES = 4 (16 at
LANES = 2) with no decoder in the loop. The branch metrics and their difference are registered in M1, a cycle
ahead of the loop (``acs_bmx_q``, ``acs_bmy_q``, ``acs_ndx_q``). Each group of
registers written in one cycle of a step, one bank's WRITES metrics, has a
clock gate of its own (``gen_write_gate[g].u_write_gate``, 16 at LANES = 2 and
8 at LANES = 4). The gates sit beside the file's own gate on the ungated
``core_clk``, not under it, and their enable is the registered write select
ANDed with the file's run enable, so a group is loaded on the same edge as
through an enable and only while the file's gate is open. The metric registers
therefore need no enable multiplexer, and the loop ends at the register's D pin.
Group gates nested under the file's gate took the clock tree to 420 ps of
insertion against 350 ps (run r10); the file then loaded its groups through
enables on its gated clock, which cost a NOR2 and an AO21 for each of the 1,536
metric bits. The file's registers are:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``u_pm_file/pm_bank0_q``, ``u_pm_file/pm_bank1_q``
     - 768 each
     - metric of state ``n`` in bits ``12n + 11:12n``
   * - ``u_pm_file/read_select_q``
     - 8 (16 at LANES = 2)
     - one-hot read select, bit ``4 x bank + c`` (``8 x bank + c``)
   * - ``u_pm_file/write_select_q``
     - 8 (16 at LANES = 2)
     - write clock-gate enables, in the same order
   * - ``u_pm_file/bank_q``
     - 1
     - bank read in the current step

Synthesis at LANES = 2 gives the file 4,215 cells and 708.3 um2, 1,606 of
them flip-flops and 16 of them group gates (run r14). The same synthesis gives
the file with enables, on the RTL of run r13, 7,698 cells and 1,009.9 um2. In
run r06 that file had 4,226 cells, against 3,185 for the shift chains that it
replaced.

Throughput
----------

The FFT of N = 2,048 at LANES = 4 takes 11 stages of 256 read cycles plus a
drain of 9 cycles each, and the descriptor fetch, start and done add about
5 cycles, so about 2,920 cycles against the 2,950 that we hold the design to.
The testbench prints ``FIGURE fft2048_cycles`` from ``CYCLES``. A trellis step
takes 4 cycles at LANES = 4. The fixed cost of an acs (fetch, pipeline fill,
the warm-up step, final tracebacks of up to 192 reads, one for each remaining
block) is not part of a step, so the testbench measures
``FIGURE trellis_step_cycles`` as the difference in ``CYCLES`` between an acs
of 512 steps and one of 256 steps, divided by 256. Both figures scale as
4 / LANES.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty hold / setup
   * - core_clk
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 8 / 30 ps
   * - hclk
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 8 / 75 ps

The clocks are asynchronous. The block is specified for any ``core_clk``
period at or above 1.0 ns and any ``hclk`` period at or above 2.5 ns, with
neither period more than four times the other. The modes are ``func`` and
``shift`` (scan shift at 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1). Each
reset pin is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. Logic behind the synchronizers uses synchronous
reset, so every flop but those of the reset synchronizers and of the
reset-state flags below has a scan equivalent, and only those stay outside the
scan chains. In ``test_mode`` the synchronizer outputs follow the reset pins.

Each domain's reset state reaches the other domain through a two-flop
synchronizer, for assertion as well as release, before any logic uses it.
The state sent is a flag that the reset pin sets at once and that clears on
the sixth edge of its own clock after the pin rises (two edges of the reset
synchronizer and four more). Within the clock ratios above it is held for
longer than a period of the other clock and is always seen there. No logic of
the receiving domain samples a reset pin or the other domain's synchronizer
directly.

The AHB side answers ``ID`` and ``LANES`` on ``hclk`` with no wait state, and
gives the ERROR response at once to an access refused for its size, its
alignment or the reserved range. Every other access passes to ``core_clk`` by
a four-phase request and acknowledge handshake, with address, write data and
the write flag held stable in hold registers (qualified crossing).
``hreadyout`` stays low until the synchronized acknowledge returns, and the
read data and error flag are captured on the ``hclk`` side at that point. The
hold registers on both sides have no reset and change only when a new request
starts, so a reset of one side never changes data that the other side is about
to sample. The handshake restarts only when request and acknowledge are both
low.

While the core's reset-state flag is set, the core side takes no request and
answers each new one with an error. The ``hclk`` side sees the flag through two
``hclk`` flops (``core_down``) and itself answers ERROR only to an access whose
request it has not yet raised. A request once raised is answered by the core
side alone, and the core does not act on an access that gets ERROR because of a
core reset. The exception is an access that the core side took before a core
reset and had not answered. The core side answers it with ERROR, and the reset
returns the registers to their reset values, but a window row write that had
already been passed to its memory may have reached it. Because an access whose
request has reached the core side ends only when the core side answers,
``core_clk`` must run while ``core_rst_n`` is low.

The first request that the ``hclk`` side raises after a host reset carries a
mark (``host_fresh``), and the configuration manager drops any staged window
words when it takes that request. A core reset clears the staging register
directly, so either reset discards the staged window words.

While the ``hclk`` domain is in reset, a responder with no state of its own,
clocked by ``hclk``, answers every transfer and any access still open with the
two-cycle ERROR response. It is selected by the synchronized host reset
(``hresetn_sync``), which falls with the pin and rises two ``hclk`` edges after
it.

``s_in_ready`` and ``r_out_valid`` are gated by the raw ``core_rst_n``, so they
fall in the cycle in which it falls. The reset-state flags of the crossing are
the only other users of a reset pin.

Clock gates (``bcp_clock_gate``, the kit's ICG with its test enable on
``scan_en``) stop each lane, the path-metric file, the traceback and the BMU
when their kernel is not running. The path-metric file's write groups have
gates of their own beside the file's gate (see the trellis section), and the
sample banks and the survivor memory have gates on their macro clocks (see
Memories). They are open while their domain's reset is
asserted (enable = run or reset), so every gated unit sees its synchronous
reset. The path-metric registers have no reset, since the warm-up step writes
all of them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Access
   * - Sample banks, sets 0 and 1
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1RW
   * - Twiddle tables, one a lane (two a lane at LANES = 2)
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1RW, host writes all four at once
   * - Survivor decisions
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W with write mask
   * - Configuration words
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1RW, host writes through the crossing

Each macro sits behind a wrapper (``bcp_sram_*``) that registers its inputs and
registers its read data in the first cycle. In the sample banks' wrapper the
macro clock passes a clock gate on the registered chip enable, and in the
survivor memory's wrapper the write and read clocks pass gates on the
registered write and read enables. The macro's view charges its internal
energy on every clock edge, whatever the enable, so an idle macro whose clock
runs costs nearly as much as an accessed one. The twiddle tables and the
configuration memory are accessed in under a tenth of the cycles too, but
their wrappers stay ungated, because the host interface's unit benches
compile those wrappers without the gate. Every bank write is a whole row.
A unit that produces less (decoded bits, LANES = 2 results, the host's 32-bit
writes) gathers a row first. The macros have a typical view only, so timing
carries 10% derate on them, and figures that rest on their models are
estimates.

A macro's chip enable is low from the first ``core_clk`` edge after the core
reset is asserted until the synchronizer has released it. After that it is
asserted only in a cycle in which a read or a write of that macro is
scheduled, by a running chain (its kernels and descriptor fetches) or by a host
access to the twiddle or configuration window. A host access to the twiddle
window enables all four tables. While no chain runs and no host access is open,
no macro is enabled, and a sample bank is enabled only for words of its own set
that the running kernel reads or writes.

Sizes and margins
-----------------

- Cells. The requirements estimate about 53,000 cells, and the plan counted
  about 51,000. LANES is 2 or 4 and was set after the first synthesis to the
  value nearest the plan (79,148 cells at LANES = 2 and 107,188 at
  LANES = 4), so LANES = 2. The estimate does not hold at either lane count.
  Each lane maps to about 15,400 cells against 6,500 planned, most flops need
  an inverter because the scan flops give only QN, and the bit-manipulation
  unit packs up to 96 bits a cycle (14,900 cells against 3,500). The planned
  size is therefore the measured count at LANES = 2, 78,368 cells at the RTL
  freeze (run r05), and the flow adds the hold buffers and the clock tree
  to it. The limit of 106,000 synthesized cells in the sign-off limits is a
  ceiling at twice the estimate, because synthesis settings alone move a
  count by half. It is not the planned size.
- Path metrics. 12 bits hold a candidate difference of up to 2,047; the branch
  metric of at most 168 keeps the largest difference at 2,032 (acs above).
- Lane guard bits. The largest product sum is 2^31 (``(-1 - j)^2``) and the
  largest butterfly value ``2^30 + 2^31 x sqrt(2)`` in magnitude, both within
  34 bits, so CP and BF carry two guard bits above 32 and saturate only in RS
  and at the 32-bit accumulator.
- Pipeline. Nine edges from read address to write, one less than the ten
  allowed, leave the tenth for gathering at LANES = 2.
- FFT cycles. ``11 x (256 + 9) + 5 = 2,920`` at LANES = 4, under 2,950.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall, sized from 56%
utilization of the synthesized netlist and the 10,264 um2 of macros. At RTL
freeze (commit ``118590b``) the synthesized netlist has 78,368 cells of
9,397.6 um2, which gives a core of 213.408 x 164.160 um at 56.1% and a die of
217.728 x 168.480 um (36,682.8 um2), with the core 2.16 um inside each edge.
The core and die sizes are rounded to the row and track grid. This outline is
fixed from the freeze on, and the flow takes it from its settings rather than
from the netlist. The ping-pong path-metric file, which replaced the shift
chains after the freeze, adds 1,190 cells and 277 um2, so the same core now
holds the synthesized netlist at 56.9%. The north
band holds four tiles, one a lane. Tile i is TW i (MY, pins east), a channel of
about 16 um that holds both macros' read and write registers, and SB i (R0,
pins west), with both macros flush with the north edge. Set 0 lies on the west
half near the sample input and set 1 on the east half near the result output.
Lane i lies under tile i at LANES = 4. At LANES = 2 lane l lies under tiles
2l and 2l + 1, whose twiddle tables it reads, so lane 0 takes the west half and
lane 1 the east half. The bit-slice script places every lane register and
both path-metric banks in bit-ordered columns that follow the crossbar order
(lane, operand, bit), in five bands across the middle of the die: M1, M2, CP
to RS, the add-compare-select inputs, and the path metrics that each lane
reads. The registers are locked before global placement, so that the placer
arranges their logic around them. Each of them must lie within 1 um of its
slot after detailed placement and after every stage that moves cells. The
slot order, bands and checks are described in the bit-slice placement note.
The configuration memory sits in the south-west
corner in MY with a 20 um placement blockage along its pin edge, and the
survivor memory is flush with the south edge under the middle of the lane row.
The sample stream pins are on the west edge, the result stream pins on the
east edge below SB3, and the AHB, clock, reset and scan pins on the south edge
east of the configuration memory's blockage.

Clock tree
----------

The ``core_clk`` tree is built from the south-middle pin with LVT buffers and
the M5 wire model. The SRAM clock pins are taken off the tree while it is built
and then joined to the leaf that clocks most of that macro's own address and
write-data registers, so that each macro shares a leaf with its input
registers and its inputs need only a few hold buffers at FF. Where a macro
clock is gated, the gate's clock input takes the macro pin's place in this, and
the gate then drives the pin from beside it. The read
registers at the ``rd_out`` pins are ordinary sinks. ``hclk`` has a tree of its
own. Our targets at SS are 350 ps of insertion delay and 50 ps of skew for
each clock, over every sink, macros included, and ``scripts/clock_tree.tcl``
measures both at SS and FF.

Scan
----

Every flop but those of the reset synchronizers and the reset-state flags is
a scan flop (SDFH, which has only an inverted output, so each stage inverts).
There are 16 chains on ``core_clk`` and one on ``hclk`` (``scan_in[16]``,
``scan_out[16]``), none mixing clocks. The chains are stitched by location
after global placement, in columns of equal length that start and end near
the scan pins on the south edge, and no chain ends on the first stage of a
synchronizer. Each ``scan_out`` port is the chain's last output gated by
``scan_en``, so it is 0 in functional mode as the RTL has it. The clock gates
take their test enable from ``scan_en``. Shift is timed at 100 MHz in the
``shift`` mode, and ``scripts/scan_flush.py`` shifts a pattern through every
chain of the final netlist.
