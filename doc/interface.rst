Amravati-BCP interface
======================

The block is seen from outside through a 64-bit sample input stream, a 64-bit
result stream, an AHB-Lite target with an interrupt, two clocks with their
resets, and the scan ports. This note gives what is needed to drive and verify
it from the ports. The arithmetic of each kernel is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Kernel clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core domain reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - Host bus clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     -
     - Host domain reset, active low, asserted asynchronously
   * - ``s_in_data``
     - in
     - 64
     - core_clk
     - Sample input data, two Q1.15 complex samples a beat
   * - ``s_in_valid``
     - in
     - 1
     - core_clk
     - Sample input beat valid
   * - ``s_in_ready``
     - out
     - 1
     - core_clk
     - Block accepts a beat
   * - ``r_out_data``
     - out
     - 64
     - core_clk
     - Result data
   * - ``r_out_valid``
     - out
     - 1
     - core_clk
     - Result beat valid
   * - ``r_out_last``
     - out
     - 1
     - core_clk
     - Last beat of an unload
   * - ``r_out_ready``
     - in
     - 1
     - core_clk
     - Receiver accepts a beat
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite target inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite target outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, level, high while any enabled status bit is set and low
       during a host reset (see Registers)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 17
     -
     - Scan chains 0 to 15 on core_clk, chain 16 on hclk

Streams
-------

Both streams transfer a beat on a rising edge of ``core_clk`` at which valid
and ready are both high. A beat holds two samples: bits 31:0 are the earlier
sample and bits 63:32 the later one. A sample is complex Q1.15 with the real
part in bits 15:0 and the imaginary part in bits 31:16. The sender may drop
valid between beats and the receiver may drop ready at any time. ``s_in_ready``
is high only while a load kernel still needs beats, and ``r_out_valid`` only
while an unload kernel has a beat to give. ``r_out_last`` is high with the
final beat of every unload. With ``r_out_ready`` held high, an unload gives a
beat on every cycle from its first beat to its last. Once ``r_out_valid`` is
high, data and last hold until the beat is taken. After reset ``r_out_last`` is
0 until the first beat is loaded, and ``r_out_data`` is undefined.

Both ``s_in_ready`` and ``r_out_valid`` are gated by ``core_rst_n`` directly, so
they fall in the cycle in which the reset pin falls, before any clock edge.
A beat that meets a falling reset is not transferred.

Address map
-----------

The target decodes ``haddr[12:0]`` (8 KB). Only 32-bit accesses
(``hsize`` = 2) to word-aligned addresses are allowed. Any other size,
a misaligned address, or an address in the reserved range gets the two-cycle
ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - Range
     - Content
   * - 0x0000 to 0x07FF
     - Registers (below); undefined offsets read as zero and ignore writes
   * - 0x0800 to 0x0FFF
     - Twiddle window: 256 rows of two words, written to all four tables
   * - 0x1000 to 0x17FF
     - Configuration window: 64 descriptors of eight words
   * - 0x1800 to 0x1FFF
     - Reserved, ERROR

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x42435001
   * - 0x004
     - ``LANES``
     - RO
     - Number of lanes (2 or 4)
   * - 0x008
     - ``START``
     - WO
     - [5:0] descriptor index. A write starts the chain at that descriptor.
   * - 0x00C
     - ``STATUS``
     - RO / W1C
     - [0] busy (RO), [1] done (W1C), [2] start refused (W1C)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [1] done, [2] start refused
   * - 0x014
     - ``CYCLES``
     - RO
     - ``core_clk`` cycles from the accepted start to the done of the last
       finished chain
   * - 0x018
     - ``LAST_INDEX``
     - RO
     - [5:0] index of the last descriptor that finished
   * - 0x01C
     - ``BMU_BITS``
     - RO
     - [16:0] output bits written by the last bmu kernel
   * - 0x020
     - ``CMAC_RE``
     - RO
     - Real part of the last cmac result, signed 32 bits
   * - 0x024
     - ``CMAC_IM``
     - RO
     - Imaginary part of the last cmac result, signed 32 bits

``ID`` and ``LANES`` are constants answered on the ``hclk`` side. Every other
register is in the core domain, where ``core_rst_n`` resets it to 0 and
``hresetn`` leaves it. Bits outside the listed fields read 0 and ignore
writes, ``START`` reads 0, and only a write of 1 clears ``STATUS`` bits 1
and 2. A write of ``START`` while busy sets ``STATUS[2]`` and is otherwise
ignored. Done is set when a descriptor with its irq flag finishes and when a
chain ends.

``irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero. ``STATUS`` and
``IRQ_ENABLE`` keep their values through ``hresetn``, but ``irq`` is cleared at
the first ``hclk`` edge after ``hresetn`` falls and can rise again only at the
third ``hclk`` edge after ``hresetn`` rises.

Memory windows
--------------

The twiddle tables and the configuration memory have no write mask, so the
target stages whole rows. A row is two words in the twiddle window and eight in
the configuration window. The words of a row must be written in ascending
order starting at word 0. Each accepted word is kept in the staging register,
and the last word of the row writes the row. A write to any other word of the
window (a word out of order, a different row, or a word other than 0 with no
staged words) gets ERROR, discards the staged words and writes nothing. Both
windows share one staging register, so a write to the other window while a
row is staged counts as a different row. A read of either window returns the
word from the memory and leaves the staging register alone.

The twiddle tables are read by every fft. While a kernel runs (``STATUS[0]``),
any access to the twiddle window gets ERROR and discards staged words.

The configuration manager fetches a descriptor from the configuration memory
in one cycle at a start and at every successor. A host access that meets a
fetch waits for the next free cycle, and its response is given only after the
memory has been accessed, so no host write is lost and no fetch reads a torn
row. A descriptor is read once, at its fetch, so rewriting it later changes
neither the running kernel nor its successor. Writing a descriptor that a
running chain will fetch later is allowed, and the chain then runs the new
contents. The order of such a write and the fetch is free.

Descriptor format
-----------------

A descriptor is 256 bits, words 0 to 7 at ascending addresses.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [3:0]
     - opcode: 0 load, 1 unload, 2 fft, 3 cmac, 4 bm, 5 acs, 6 bmu
   * - 0
     - [4]
     - irq: set ``STATUS[1]`` when this descriptor finishes
   * - 0
     - [5]
     - chain: start the successor when this descriptor finishes
   * - 0
     - [11:6]
     - successor index
   * - 0
     - [12]
     - source set
   * - 0
     - [13]
     - destination set
   * - 0
     - [23:16]
     - kernel flags (per kernel, below)
   * - 1
     - [16:0]
     - count (per kernel, below)
   * - 2
     - [8:0]
     - source word offset
   * - 2
     - [24:16]
     - destination word offset
   * - 3 to 7
     -
     - kernel parameters (below)

Reserved bits are written as 0 and ignored. An opcode of 7 or more ends the
chain at once and sets done, and leaves ``LAST_INDEX`` unchanged. Fields that a
kernel does not list are ignored: fft ignores the destination set and the
count, cmac both set fields, and a bit-reversed unload the source offset and
the count. bm, acs and bmu need different source and destination sets.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Flags (word 0)
     - Count (word 1)
     - Parameters
   * - load
     -
     - words, 1 to 512
     - writes words from the destination offset of the destination set
   * - unload
     - [16] bit-reversed
     - words, 1 to 512
     - word 3 [3:0]: log2 N, 6 to 11, for bit-reversed order
   * - fft
     - [16] inverse
     -
     - word 3 [3:0]: log2 N, 6 to 11; data at word 0 of the source set
   * - cmac
     - [16] conjugate y
     - words, 1 to 512
     - x from set 0 at the source offset, y from set 1 at the destination
       offset; result also written to word 3 [8:0] of the set in word 3 [12]
   * - bm
     - [16] rate 1/3
     - words of soft symbols, 1 to 256
     - writes two words for each word read
   * - acs
     - [16] rate 1/3, [17] known start
     - trellis steps, a multiple of 32, 64 to 1,024
     - word 3: generators g0 [6:0], g1 [14:8], g2 [22:16]
   * - bmu
     - [17:16] 0 scramble, 1 encode, 2 interleave
     - input bits, 1 to 65,536, giving at most 65,536 output bits (one set)
     - words 3 and 4 (specification, bit-manipulation unit)

A word offset plus the words that a kernel touches wraps modulo 512 within
its set.

Requests that meet
------------------

- Host write against a running kernel: registers and the configuration window
  are written as usual; the twiddle window answers ERROR.
- Start while busy: refused, ``STATUS[2]`` set, the running chain continues.
- Host access against a descriptor fetch: the fetch goes first, the host access
  takes the next cycle.
- Host write to a descriptor that a chain will fetch: the order is free.
- Load with ``s_in_valid`` low, unload with ``r_out_ready`` low: the kernel
  waits; no beat is lost or repeated.

Resets
------

Each domain has its own reset, asserted asynchronously and released after
two edges of its own clock. ``core_rst_n`` must stay low across at least one
rising edge of ``core_clk``. A shorter pulse lets a stream beat move at the
next edge while the domain is still in reset, because ``s_in_ready`` and
``r_out_valid`` are gated by the raw pin only.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - Kernels stop, the chain is dropped, and all core registers return to
       their reset values. ``s_in_ready`` and ``r_out_valid`` fall at once.
       Memories keep their contents, and the staged window words are
       discarded. While the core domain is in reset every AHB access but
       ``ID``, ``LANES`` and one that had already raised its request (see
       below) gets ERROR. An access that the core side had taken and not
       answered gets ERROR, but a window row write that had already been
       passed to its memory may have reached it. ``core_clk``
       must run while ``core_rst_n`` is low, because an access whose request
       has reached the core side ends only when the core side answers it.
   * - ``hresetn`` low
     - The host side returns to idle. An open access and every transfer get
       the two-cycle ERROR response. A response already under way
       (``hreadyout`` high) when ``hresetn`` falls completes as given. A
       core-side access already started completes on the core side, and its
       result is dropped. The staged window words are discarded, and ``irq``
       is low (see Registers). The core domain keeps running its kernels.
   * - Both
     - Each side behaves as above. The crossing restarts only once both sides
       are idle.

A transfer whose address phase is at the first or second ``hclk`` edge after
``hresetn`` rises gets ERROR, and from the third it is served normally.

An access other than ``ID`` and ``LANES`` whose address phase comes at the
third ``hclk`` edge after ``core_rst_n`` falls or later, while the pin is still
low, gets one wait state and then the two-cycle ERROR response. One whose
address phase comes before that third edge may already have raised its
request. The core side then answers it, after more wait states: with ERROR
while its reset-state flag is set, and normally once the flag has cleared, so
after a short reset such an access can be served and acted on.

The core side refuses requests until the sixth ``core_clk`` edge after
``core_rst_n`` rises, and the ``hclk`` side sees the end of this within three
``hclk`` edges. An access other than ``ID`` and ``LANES`` whose address phase
comes less than six ``core_clk`` periods plus three ``hclk`` periods after
``core_rst_n`` rises can therefore still get ERROR. The first access after that
is served normally.

Timing views
------------

The block is handed over with its GDS, LEF abstract, netlist and SPEF, and
with a Liberty timing model at each of SS, TT and FF, all written from the
closed layout by ``make handoff``. The models describe functional mode, with
``scan_en`` and ``test_mode`` low, so ``scan_out`` has no arc. Every arc from
a clock port includes the block's own clock tree, and the clock ports were
modelled without a driving cell. The clocks must therefore be propagated
wherever the models are timed, because with ideal clocks the timer takes the
model's clock tree delay off every arc.

The port budgets count from the mean clock arrival at the block's registers,
which is given for each corner beside the model (``bcp_ss.arrival`` and the
others, in ps). Outside registers clocked at that arrival see the budgets
directly. For a budget ``B`` and an arrival ``A`` the input delay is ``B + A``
for setup and ``A`` for hold, and the output delay is ``B - A`` for setup and
``-A`` for hold. Data inputs are driven by ``BUFx4_ASAP7_75t_L`` and every
output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``s_in_data``, ``s_in_valid``, ``s_in_ready``
     - core_clk
     - 400
   * - ``r_out_ready``, ``r_out_data``, ``r_out_valid``, ``r_out_last``
     - core_clk
     - 450
   * - AHB inputs and outputs, ``irq``
     - hclk
     - 1,250

Note the limits of the models:

- Each arc carries the late delay only, so top-level setup on inputs and
  hold on outputs come out optimistic. The run record of the hand-off views
  gives the size of the error at each port. The block's own sign-off holds
  the binding figures.
- ``VDD`` and ``VSS`` appear as plain input pins in the Liberty files.
- The SDC files of both modes set the port budgets through the sign-off
  command's arrival helper, which must be present where they are read.
