nerine-ddc specification
========================

nerine-ddc is a multi-slice digital downconverter for an eight-element MRI receive coil, built in
IHP SG13G2 with its own ring of 70 pads. Eight 16-bit ADC channels and two transmit references
arrive time-multiplexed on one source-synchronous bus. Every sample is mixed down at each of
``LANES`` slice offsets, decimated by 32 in three-stage CIC filters and stored as one readout line
per element and offset. Lines are sent to the scanner over a byte-wide uplink, and configuration
arrives in packets on a nibble-wide downlink.

The die is signed off as one flat level, ``nerine``. It contains the pad ring, the core logic
(``nerine_core``), ten SRAM macros and the black box of the analog bias and temperature-sense
block. There is no hardened partition, so the IR-drop budget is not shared between levels. The pins,
packets, registers and status bits are specified in the nerine-ddc interface specification.

Sizing
------

``LANES`` is a parameter of ``nerine`` and ``nerine_core`` and may be 2, 3 or 4. It is set to the
value whose placed cell count (synthesis plus the expected clock-tree, repair and hold buffers) is
nearest 32,000. The estimate before synthesis was 10,000 to 12,000 cells a lane (LO generator
4,000, mixer 2,600, phase loop 1,000 to 3,000, CIC integrators 2,600 with 1,536 flops) and about
9,000 for the shared logic and buffers, which already favoured 2 lanes. The first synthesis with
the typical library and the default mapping gives 38,005 cells at 2 lanes, 52,044 at 3 and 65,886
at 4, which is over the 64,000-cell ceiling. Two lanes are nearest 32,000 and the smallest value
allowed, so ``LANES`` is 2. The flow's synthesis against the slow library, mapped for area and
without the mapper's buffers, gives 43,780 cells (6,861 flops), and the first placement 51,004
standard cells with 0.848 mm2 of cell area after port buffering and design repair. The planned
size of about 32,000 cells is corrected to about 51,000 placed cells, within the ceiling. The
counts are given in the run record "First synthesis and the lane count", and the floorplan is sized
from the placed cell area (see Floorplan).

Throughput is one sample into the core per core cycle, one complex mix per lane per cycle, and
8 x ``LANES`` complex outputs every 320 core cycles.

Frame
-----

The ADC bus carries one 16-bit two's-complement word per ``adc_clk`` cycle without gaps. Ten words
form a frame, so frames arrive at 10 MHz. The transmit references come first because the phase
loop must close before the next frame is mixed.

.. list-table::
   :header-rows: 1

   * - slot
     - content
   * - 0
     - transmit reference 0, with ``adc_frame`` high
   * - 1
     - transmit reference 1
   * - 2 to 9
     - coil elements 0 to 7

Every schedule below counts core cycles from the frame. Cycle s is the cycle in which slot s is
held in the output register of ``frame_align``, and edge E(k) is the rising edge that starts
cycle k. Cycle 10 is slot 0 of the next frame.

Datapath
--------

ADC capture and FIFO
~~~~~~~~~~~~~~~~~~~~

``adc_capture`` registers ``adc_data`` and ``adc_frame`` in flops beside the pads on ``adc_clk``
and writes {marker, sample} (17 bits) into a 16-entry asynchronous FIFO. The FIFO is a flop array
in the adc domain with 5-bit Gray write and read pointers, each synchronized by two flops. Writes
start once the adc domain is out of reset and ``core_ready``, synchronized into the adc domain, is
high. Words that arrive earlier are dropped without any status. A write into a full FIFO is
dropped and flips an overflow toggle, which the core turns into the sticky ``adc_overflow`` bit.

``frame_align`` starts reading when it sees four words and then reads one word per cycle. Its view
of the write pointer is two or three cycles old, so the FIFO holds six or seven words once reading
starts. At equal clock rates that level stays put and moves by one word as the phase drifts. The
reader then sees at least 2 words and the writer at most about 10 of 16, so neither empty nor full
occurs in operation. Should the reader's count reach zero, it stops and waits for four words again.

A pause of the core clock raises the level by its length, and the level stays raised, because the
reader only keeps pace with the writer once it runs again. The FIFO absorbs a pause of up to 6
core cycles at every ``adc_clk`` phase without losing a word. A pause of 7 cycles can fill it, and
the words that find it full are dropped and set ``adc_overflow``. The allowance is shared by all
pauses until the next reset.

Frame alignment
~~~~~~~~~~~~~~~

After reset ``frame_align`` is unlocked and discards words until one carries the marker. That word
is slot 0 of frame 0. The frame count (``smp_frame``, 5 bits) is 0 for the first locked frame and
increments at every later slot 0. Once locked, the slot counts 0 to 9 and wraps. A marker in any
other slot restarts the frame at that word, and a slot 0 without a marker is still taken as slot 0.
Either case sets the sticky ``realign`` bit through an event pulse that is registered together with
the offending sample. The integrator rotation is then out of step with the elements, so element
data and line packets, which lines are sent and under which numbers, are undefined until the next
reset. The host is expected to reset the die when it sees the bit.

NCO
~~~

Each lane has a 32-bit phase, reset to 0. The lane's frequency word is latched at slot 0, and the
phase is updated once a frame, in cycle 7::

    phase(n+1) = phase(n) + FREQ + corr(n)      (mod 2^32)

``corr(n)`` is the phase loop's correction from frame n. Frame n is mixed with ``phase(n)``, and
one LSB of ``FREQ`` is 10 MHz / 2^32, about 2.33 mHz.

Cosine and sine come from a quarter-wave table with a first-order correction. The phase is split
into quadrant q = phase[31:30], index k = phase[29:22] and remainder r = phase[21:12]. The table
holds ``SIN_T[j] = round(32767 sin(pi j / 512))`` for j = 0 to 256, rounded half away from zero,
so ``SIN_T[0] = 0`` and ``SIN_T[256] = 32767``. The steps are as follows.

1. sa = SIN_T[k], ca = SIN_T[256 - k], rb = (r x 402) >> 10. One table step is pi/512 rad, or
   402 x 2^-16 rad, so rb is the remainder angle in units of 2^-16 rad.
2. ds = (ca x rb) >> 16 and dc = (sa x rb) >> 16, both floored.
3. s1 = sa + ds and c1 = ca - dc. No clamp is needed, because over all table indices and
   remainders s1 peaks at exactly 32767 and c1 never falls below 1. The script that generates the
   table checks this.
4. The quadrant gives (cos, sin) = (c1, s1), (-s1, c1), (-c1, -s1) and (s1, -c1) for q = 0 to 3.

With the floors in rb, ds and dc, s1 is within 1.97 LSB of 32767 sin and c1 within 2.25 LSB of
32767 cos over all 256 x 1024 values of k and r, which is about 14 bits. The table is a generated
combinational ROM (``sine_rom``, one instance ``u_rom`` in each NCO) with address k [7:0] and two
15-bit outputs, ``sine`` = SIN_T[k] and ``cosine`` = SIN_T[256 - k]. The cosine is read at the same
address, so no subtract precedes the lookup. Step 1 (table lookup) runs in cycle 8 from the phase
written at E(8) and is registered as stage A at E(9). Step 2 (correction products) runs in cycle 9
and is registered as stage B at E(10), and steps 3 and 4 (final sum and quadrant) run in cycle
10. The LO register (``lo_cos``, ``lo_sin``, signed, -32767 to 32767) is
loaded only at slot 0, so it takes the new values at E(11) and all ten slots of a frame see one LO
value. It is 0 at reset, and frame 0 loads the phase-0 values (32767, 0) because the table stages
run freely before the first frame.

Mixer
~~~~~

The sample and its tags are registered at E(s+1), products are registered at E(s+2), and the
rounded result at E(s+3)::

    I = (x * cos + 2^13) >>> 14
    Q = (-(x * sin) + 2^13) >>> 14

Products are signed 16 x 16 bits and the shift is arithmetic. The sample is at most 2^15 and the LO
at most 32767 in magnitude, which bounds the result by 65534, so ``mix_i`` and ``mix_q`` are 17-bit
signed. The output of slot s is valid in cycle s+3. At E(s+2) each product is registered as the 17
bits that survive the shift and one rounding bit, which gives exactly the result of the formula.

Phase loop
~~~~~~~~~~

``KP``, ``KI`` and ``REF_SEL`` of each lane are latched at slot 0, together with ``FREQ``, so a
frame uses one set of parameters and one reference. The error is the mixed reference's Q. For a
reference at phase theta and an LO at phase phi it is proportional to sin(theta - phi) on average,
so positive gains close the loop. The proportional-integral filter runs in two stages::

    pp = err * KP,  pi = err * KI                 (17-bit signed x 16-bit unsigned, low 32 bits)
    integ = integ + pi,  corr = pp + integ + pi   (mod 2^32)

The right-hand sides take the values before the update, so ``corr`` is ``pp`` plus the new
``integ``. ``integ`` and ``corr`` reset to 0, and ``corr`` holds until the next error. The phase
update in cycle 7 uses the current frame's correction for either reference.

.. list-table:: Phase-loop schedule
   :header-rows: 1

   * - cycle
     - reference 0 (slot 0)
     - reference 1 (slot 1)
   * - 0
     - sample held by ``frame_align``, lane parameters and LO register load at E(1)
     - still in the FIFO
   * - 1
     - products formed
     - sample held by ``frame_align``
   * - 2
     - rounding
     - products formed
   * - 3
     - ``mix_q`` valid, error registered at E(4)
     - rounding
   * - 4
     - ``pp`` and ``pi`` formed
     - ``mix_q`` valid, error registered at E(5)
   * - 5
     - ``integ`` and ``corr`` formed
     - ``pp`` and ``pi`` formed
   * - 6
     - ``corr`` valid
     - ``integ`` and ``corr`` formed
   * - 7
     - phase update formed (slot 7 held), written at E(8)
     - ``corr`` valid, phase update formed, written at E(8)
   * - 8
     - table lookup from the new phase, stage A registered at E(9)
     - as reference 0
   * - 9
     - correction products, stage B registered at E(10)
     - as reference 0
   * - 10
     - final sum and quadrant, next frame's slot 0 held
     - as reference 0
   * - 11
     - LO register holds the new values, next frame's slot 0 is multiplied
     - as reference 0

From the reference leaving the FIFO to the written phase the loop takes 8 cycles with reference 0
(E(0) to E(8)) and 7 with reference 1 (E(1) to E(8)), within the required 9. The cosine and sine
are ready 3 cycles after the phase, exactly when slot 0 of the next frame reaches the multiplier.
An assertion in ``phase_loop`` checks that no error and no PI product is still in flight in the
cycle that holds slot 7.

CIC integrators
~~~~~~~~~~~~~~~

Each lane has three cascaded 32-bit integrators for I and for Q, wrapping mod 2^32, with inputs
sign-extended from 17 bits. The CIC gain is 32^3 = 2^15, so a 17-bit input needs 32 bits and the
wrap is harmless. For each stage the states of the eight elements rotate in an 8-deep flop array
per I/Q. Element e (slot e+2) leaves the mixer in cycle e+5, and stages 1, 2 and 3 register it at
E(e+6), E(e+7) and E(e+8), each stage using the previous stage's new value. Each array advances
only when its stage takes an element and is clocked through its own clock gate.

Lane l decimates in frames whose count mod 32 equals 8l, so the eight elements of a lane share
their sampling instants and the lanes are 8 frames apart. Frame 0 is lane 0's first decimation.
In a decimating frame the new stage-3 values of element e are output in cycle e+8. Each element
of each lane thus yields an output at 312.5 kHz.

CIC comb
~~~~~~~~

One comb serves all lanes. Only one lane decimates in a frame, and its eight words go into a
staging register with the lane number. For each word (element e of lane l)::

    c1 = y - d1,  c2 = c1 - d2,  c3 = c2 - d3     (mod 2^32)
    d1 <= y,  d2 <= c1,  d3 <= c2
    out = sat16((c3 + 2^15) >>> 16)               (in 33 bits)

A full-scale input keeps c3 below 2^31 in magnitude, so the rounded result can reach 32768 only
through rounding, which the saturation catches.

.. list-table:: Comb memory map (word = {I[31:0], Q[31:0]}, I in bits 63:32)
   :header-rows: 1

   * - memory
     - address
     - content
   * - ``u_comb_mem0``
     - {0, lane[1:0], element[2:0]}
     - d1
   * - ``u_comb_mem0``
     - {1, lane[1:0], element[2:0]}
     - d2
   * - ``u_comb_mem1``
     - {0, lane[1:0], element[2:0]}
     - d3 (addresses 32 to 63 unused)

The map holds 3 stages x 8 elements x 4 lanes = 96 words of the 128 available. The comb works
through the staged words in element order, one word every four cycles. In the four cycles of a word
``u_comb_mem0`` reads d1, reads d2, writes d1 and writes d2, and ``u_comb_mem1`` reads d3 in the
third cycle and writes the new d3 in the cycle after the word. Read data are captured in a flop at
the edge after the macro's clock. The staged word is copied into a 64-bit register in the second
cycle, one cycle before the first subtract needs it, so that the subtract starts at a flop and not
behind the 8:1 select of the staging register. A word that reaches the staging register in that
same cycle is copied directly. Word k waits until element k has reached the staging register,
so the comb stays correct if the sample stream pauses inside a frame. Element 0 leaves the
integrators in cycle 8, and the last result of the decimation leaves the comb 34 cycles later,
within the 40 cycles required. At 4 lanes a decimation arrives every 80 cycles, so ``u_comb_mem0``
is busy 32 of every 80 cycles and ``u_comb_mem1`` 16.

After the core reset is released, and after every BIST run, both memories are cleared by writing
zero to all 64 addresses in parallel (64 cycles). A decimation whose element 0 arrives during a
clear is dropped whole, and one under way when a clear starts is cut off. A clear request during a
clear restarts it from address 0. ``core_ready`` rises at the 64th ``core_clk`` edge after the core
reset is released, as the reset clear ends. Zero delays match an all-zero history, so outputs
are valid from the first decimation after reset. After BIST the integrators keep their state, and
the comb's delays are valid again once every lane has taken three decimations through it since the
clear (96 frames). The comb counts each lane's decimations as their element 0 leaves it, because a
line starts at a decimation leaving the comb, and raises ``settled`` when every lane has three.

Line buffer and writer
~~~~~~~~~~~~~~~~~~~~~~

``line_writer`` writes comb outputs into the line memories through port A on ``core_clk`` and
enables port A only on the memory of the word's element. Each memory's enable is its own bit of a
one-hot register (``wr_wen``), so that each bit can be placed at its block, and each wrapper
registers the write once beside the macro. A single enable shared by the eight memories crossed
the die to both blocks in one cycle and missed setup by 2.85 ns after routing.

.. list-table:: Line-buffer map
   :header-rows: 1

   * - memory
     - address
     - data
   * - ``u_line_mem<e>`` holds element e
     - {lane[1:0], point[7:0]}
     - {I[15:0], Q[15:0]}, I in bits 31:16

A line of L points (1 to 256) has L x ``LANES`` units, a unit being the eight words of one point of
one lane. A line that starts with lane 0's decimation in frame n0 takes point p of lane l from the
decimation in frame n0 + 32p + 8l, so units are written in the order (point, lane). Lines are
numbered from 0 after reset, modulo 256.

Arming
~~~~~~

A line is armed by ``CONTROL.LINE_ARM``. The length in ``LINE_LENGTH`` is captured at the command,
so a later write applies only to later arms. An armed line starts at the first lane-0 decimation
that leaves the comb after the command and after the last word of the line before it, so lines
armed in time run back to back.

There are two arming slots. A line holds one from its arm until its line-ready event (element 0 of
its last unit written, see below), although it stays busy (``line_busy``) until its last word. An
arm is refused when both slots are held, and also while BIST runs, while the comb clears and during
the settling that follows BIST. Settling lasts from the BIST start until the run and its comb clear
are done, 96 frames more have passed and the comb is settled. A refused arm sets the sticky ``arm_refused`` bit and has
no other effect. Because a line gives up its slot before its packet starts, a host that arms two
lines and then one more whenever a line packet starts is never refused. An arm that arrives in the
same cycle as a comb word is judged on the state before that word, and the word does not start the
line armed in that cycle.

Drain and overtake
~~~~~~~~~~~~~~~~~~

When element 0 of the line's last unit (point L-1, lane ``LANES``-1) is written, the writer flips a
line-ready toggle to the link domain. This is the line-ready event. The bundle {line number, L-1,
overtake} travels with the toggle and is held until the next one. The remaining seven words of that
unit reach the memory as the comb produces them, within 30 core cycles (300 ns) of the toggle while
the sample stream runs and later when it pauses. On the edge that writes the line's last word, the
writer flips a second toggle (``written_toggle``) to the link domain.

``uplink_framer`` sends the line in the order written, one unit after another and element 0 to 7
within a unit. It reads each unit with one port-B read of all eight memories (address {lane,
point}). Element 0 goes into the register of the word being sent and elements 1 to 7 into a
224-bit buffer, from which each later word is moved into that register during the last byte of
the word before. The byte select into ``ul_data`` thus starts at a 32-bit register. The read of the
first unit is issued while header byte 8 is sent, and that of each later unit while byte 28 of the
unit before is sent. The registers load two link cycles after the macro read, as the last byte
before the unit is sent. The read of the last unit waits at byte 28 of the unit before, with
``ul_valid`` low, until the framer has seen ``written_toggle`` flip for the line. Every line has at
least two units, so that read comes more than 500 ns after the line-ready event, and the packet
pauses only when the sample stream pauses inside the last unit. Each line flips both toggles once
and in turn, so the framer takes the last word as written when the two synchronized toggles are
equal, or once the framer has seen the line-ready event of a later line.

The link domain counts drained units in a 12-bit count that steps by one when a unit's registers
load and is reset only by reset, never at a line end. It reaches the core as a Gray code through one
synchronizer per bit. The core counts written units the same way, and each side keeps the count at
which its current line began. ``draining`` is high while the synchronized drained count differs
from the written count.

The overtake check runs when element 0 of unit (p, l) of line k+1 is written while line k is not
fully drained. The write has overtaken the drain if p < L(k) and the synchronized drained count is
at most base(k) + p x ``LANES`` + l. The writer then sets ``overtake`` in line k+1's bundle, so line
k+1's header reports that line k is damaged, and the sticky status bit is set too. Writing goes on.
The drain reads a unit in 32 link cycles (at most 400 ns), at least twice as fast as units are
written (80 core cycles a unit at 4 lanes). A line that any later line overtakes has therefore
already been overtaken at its first unit by the line right after it, so checking the previous line
alone reports every damaged line.

With lines back to back, the next line writes its first unit 32 - 8(``LANES`` - 1) frames after the
toggle, which is 80 x (5 - ``LANES``) core cycles. Later units leave more time, because each step to
the next unit adds at least 80 core cycles (800 ns) to the write and 32 link cycles (at most 400 ns)
to the read. When the framer is idle, the drained count steps for the first unit no later than 31
link cycles after the toggle. That covers the toggle's synchronizer, the status snapshot, header
bytes 0 to 8 and the read into the registers. A status packet already under way adds at most 25 link
cycles (its snapshot and 16 bytes and one idle cycle). The overtake check in the core sees the
drained count up to 3 core cycles later, so the margin of the first unit is::

    margin = 10 ns x (80 (5 - LANES) - 3) - t_link x (31 + delay)

The delay is 0 link cycles for an idle framer and 25 behind a status packet.

.. list-table:: Drain margin of the first unit, ns (idle framer / behind a status packet)
   :header-rows: 1

   * - ``LANES``
     - rewrite after toggle
     - link 100 MHz
     - link 80 MHz
   * - 2
     - 2400
     - 2060 / 1810
     - 1983 / 1670
   * - 3
     - 1600
     - 1260 / 1010
     - 1183 / 870
   * - 4
     - 800
     - 460 / 210
     - 383 / 70

The drain therefore stays ahead at every ``LANES`` and every link clock from 80 to 100 MHz, as long
as the framer is free at the toggle. Sending a line of L points takes at most 35 + 32 x ``LANES`` x
L link cycles (437.5 + 400 x ``LANES`` x L ns at 80 MHz), and the next line's toggle comes 3.2 us
per point of that next line later. The framer is therefore free at every toggle when each line has
at least ``LANES`` x L/8 + 1 points, L being the length of the line before it. The host must keep to
this rule. One status request between the starts of two line packets fits within it.

When the rule is broken, a line can complete while the framer is still sending the line before. That
line waits in the framer and its drain starts late, so the writes of the next line can overtake the
drain, which the check above reports in the next line's header. With 3 or 4 lanes, for example,
lines of 5, 1 and 5 points make the third line overwrite the second before it is sent. The framer
holds one waiting line. If another line completes while one waits, the new line replaces the waiting
one, which is never sent. The replaced line's units are counted as drained, one per link cycle
before the next packet starts, and the replacing line carries the overtake bit. The host then sees a
gap in the line numbers. A waiting line can only be replaced after its data have been overwritten,
so no intact line is dropped.

A line point carries 32 x ``LANES`` bytes every 320 core cycles (3.2 us). At 4 lanes and 80 MHz
it takes 1.6 us to send, so the uplink is at most half busy apart from headers.

Uplink framer and downlink receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer runs in the link domain. Before each header it fetches a snapshot of the status from
the core with a request toggle and an acknowledge toggle, and the core holds the snapshot until
the next request. A waiting line packet goes before a waiting status request. Port B is enabled
only for the one-cycle reads of a line, and its data are registered in the wrapper at the edge
after the read. The CRC-32 is updated one byte per cycle. The number of the last line sent, which a
status packet carries in header byte 2, is updated when a line packet starts.

``downlink_rx`` registers ``dl_data`` and ``dl_strobe`` at the pads on ``dl_clk``, checks the
packet and passes each accepted register write to the core as a toggle with {address, data} held
until the next packet. Packets are at least 14 link cycles apart and the core takes a write within
4 core cycles of its toggle, so a bundle never changes while it is read. ``STATUS_REQUEST`` and the
CRC error count are handled in the link domain. The strobe's pad flop resets high, so a packet
already running when the link reset is released is not taken for a new one. The first nibble of
the first packet accepted after reset is sampled on the second link edge after the release or
later. Packets ignored because of reset or readiness are never counted. Up to release 1.3 a packet
of the wrong length is dropped without being counted. Release 1.4 counts it with the CRC errors in
the downlink error count, through one changed term: the count's increment condition takes every
packet end after an accepted start, unless the packet has 13 nibbles and a good CRC.

Configuration, BIST and the analog interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``config_regs`` holds the write-only registers and the sticky status bits in the core domain.
``STATUS_CLEAR`` acts on the flags one cycle after the write's other bits, in the cycle in which
``mbist`` and ``line_writer`` raise the refusal events of the same write. An event that arrives in
that cycle wins, so its flag stays set and no snapshot sees it drop. ``sense_if``
drives the analog block's ``bias_en`` from ``BIAS_EN`` and registers its temperature code, which is
synchronous to ``core_clk``. ``mbist`` is described under Test.

The testbench's model of the analog block takes 1,000 core cycles for its first conversion. It
pulses ``temp_valid`` 1,000 cycles after ``bias_en`` rises and every 64 cycles after that, with
``temp_code`` 0x2C3. While ``bias_en`` is low its outputs are 0 and its counter restarts, so a
status packet requested right after ``BIAS_EN`` is set shows ``temp_valid`` 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - ports and clocks
   * - ``u_comb_mem0``, ``u_comb_mem1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - one port and its BIST port on ``core_clk``
   * - ``u_line_mem0`` to ``u_line_mem7``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - port A and its BIST port on ``core_clk``, port B and its BIST port on one clock switched
       between ``link_clk`` and ``core_clk``

Each macro sits behind a wrapper (``sram_sp64x64``, ``sram_2p1024x32``), whose macro instance is
``u_macro``. ``A_DLY`` and ``B_DLY`` are tied to 1. The Liberty arcs to ``DOUT`` start only at the
functional clock pin, so each port's BIST clock pin shares that port's clock net, and BIST reads
are timed like functional ones. Read data go straight into a flop beside the pin edge. The write
address and data of port A are registered in each line-memory wrapper beside the macro's pins, and
load only for that memory's own writes. Loaded every cycle, the eight wrappers' registers would be
equal, and synthesis would merge them into one set driving both blocks. All pins of a macro are
on one long edge, which faces a channel with logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - drives
   * - ``core_clk``
     - port ``core_clk``
     - 10 ns in func, 40 ns in shift
     - DSP, configuration, BIST, SRAM port A, analog block
   * - ``adc_clk``
     - port ``adc_clk``
     - 10 ns
     - ADC input flops and FIFO write side
   * - ``link_clk``
     - port ``dl_clk``
     - 10 ns (80 to 100 MHz in use)
     - downlink receiver, framer, SRAM port B
   * - ``ul_clk``
     - generated on output port ``ul_clk`` from ``link_clk``, divide by 1
     - 10 ns
     - forwarded with the uplink

The three sources are asynchronous to each other. ``adc_clk`` comes from the core clock's source
at an unknown phase, so the FIFO neither fills nor drains. In test mode the adc and link domains
are clocked from ``core_clk`` through a ``clock_mux`` (one ``sg13g2_mux2_2``, ``u_mux``) at the root
of each tree, ``u_adc_clk_mux`` and ``u_link_clk_mux`` in ``nerine_core``. The ``ul_clk`` pad is
driven from the link clock net after its mux, so ``ul_clk`` follows ``core_clk`` in test mode.
The uplink data and ``ul_valid`` are launched on the rising edge of ``link_clk`` and leave the core
through three ``sg13g2_dlygate4sd3_1`` each (``output_delay``), so that at the pins they change
after the ``ul_clk`` edge that launched them at every corner. Without the delay, the data's pad
edge overtook the clock's at the fast corner by 0.18 ns at 5 pF and 0.40 ns at 2 pF, because the
clock leaves through the rise of the pad while the data may fall. The delay moves the change
about 0.9 ns later at the fast corner and 2 ns later at the slow one, inside the window of the
4.0 ns output budget.
``test_mode`` is static in operation and is never switched while the chip runs.

Port B of the line memories is clocked by ``u_line_b_clk_switch``, a glitch-free ``clock_switch``
that selects ``link_clk`` in operation and ``core_clk`` for BIST. Each branch has an enable flop on
the falling edge of its own clock. The branches are gated by ``sg13g2_and2_1`` cells (``u_gate_a``
for ``link_clk``, ``u_gate_b`` for ``core_clk``) and joined by an ``sg13g2_or2_2`` (``u_out``). The
link enable may rise only on a permission that is registered in the core domain, while the select
is low and the core enable is off, and synchronized into the link domain. The core enable may rise
only while the link enable, synchronized back into the core domain, is low. The switch reports
``core_clk`` as selected (``sel_b_active``) once the core enable is set, and ``link_clk`` again once
the synchronized link enable is seen. The switch is reset through synchronizers of its own (see
Resets), and its three gates are placed beside each other before the tree is built, so that no
branch runs a long wire from a small gate. A third ``clock_mux`` (``u_line_b_clk_mux``) follows the
switch and gives port B ``core_clk`` in test mode. The switch's enable flops are kept out of the
scan chains and reset to no clock, so without the mux the port-B branch would have no shift clock.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with SCE tied to ``scan_en``.
Before the tree is built, each gate is placed at the middle of the registers that it clocks, where
the tree's root for them stands, so that the small gate does not drive a long wire.

``core_clk`` enters on the south edge. Its first buffer (``core_clk_trunk``, ``sg13g2_buf_16``)
is placed in the first core row nearest the pad, moved along the row past the line-memory block
that faces the pad. The trunk from the pad to it has a non-default rule of twice the width and
spacing on Metal2 to TopMetal1, and it is drawn by ``flow/trunk_route.tcl`` after global routing,
because the detailed router takes any step between rows of routing cells on Metal4. From a via
stack on the pad pin it rises on Metal5 until TopMetal1 keeps its double spacing from the pad's
obstruction, climbs on TopMetal1 to 1 um below the core edge, runs west on Metal5 under the memory
block and steps north on Metal5 into the buffer's pin row, where a second via stack lands on the
pin. The detailed router keeps the drawn net and spaces every other net from it. Metal1 keeps its
default, because the trunk touches it only inside the buffer's pin. The trees are built from ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``, with sink clusters of at most 8 within 60 um, because the
Liberty's fanout limit of 8 applies to clock nets too. ``adc_clk`` has a small tree at the west
pads, and ``link_clk`` reaches the downlink receiver, the framer and, through the switch, the eight
port-B clocks.

The 17 ADC input flops stand in a column along the west core edge, about 820 um from end to end.
Driven from one tree buffer with branch buffers along the column, the flops at its ends saw
193 ps of clock slew at the typical corner, over the 150 ps limit. Each run of five neighbouring
input flops therefore takes its clock from an ``sg13g2_buf_16`` of its own beside them
(``adc_input_clock``, four in all), placed before the tree is built.

Beside the trunk buffer, the clock splits into the core tree's root buffer (``core_clk_root``,
``sg13g2_buf_16``) and one ``sg13g2_buf_8`` (``core_clk_test``) for each test clock mux. The muxes
therefore take the core clock ahead of the core tree, and in test mode the adc and link trees and
port B start at about the core tree's root rather than at one of its leaves. Each mux drives its
tree through an ``sg13g2_buf_16`` beside it.

In shift mode every flop is on a chain, so every flop must be clocked within 1.2 ns of the mean
arrival (3% of the 40 ns period). The adc tree is shallower than the core tree, so the adc mux's
test input passes one ``sg13g2_dlygate4sd3_1`` beside the mux (``adc_test_delay``), about 0.6 ns
at the slow corner and 0.27 ns at the fast one. The functional ``adc_clk`` does not pass it. The
ADC input flops should not be clocked later than the mean in shift mode either. Their scan-mode
inputs are timed from the core clock pad with no input delay, so their hold delay grows with their
clock arrival, and at the slow corner that delay lies on the functional mode's ADC setup paths.

No routing layer crosses a line-memory block from north to south, because the macros block
Metal4 and Metal5 runs east to west, and the southeast block's channel is closed at the core edge.
The clock pins inside a block (the memories' and those of the registers in its channel) therefore
take their clock from a buffer of their own at the channel's mouth (``channel_clock``, one for each
clock net and block). The read data registers of the block's memories join them wherever the
legalizer left them, since a read register beside the block on the core tree was clocked 0.9 ns
ahead of its memory. The buffers stand at the east mouth for the northwest block and the west
mouth for the southeast block, and the tree builder gives each a subtree inside the channel. Once
the trees are built, a clock buffer that the legalizer put inside a block although it serves no
pin there is moved out to the point between its driver and loads, or to the nearest spot outside
the block.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - from
     - to
     - signals
     - method
   * - adc
     - core
     - FIFO write pointer, overflow
     - Gray count, toggle, two flops a bit
   * - core
     - adc
     - FIFO read pointer, ``core_ready``
     - Gray count, level, two flops a bit
   * - link
     - core
     - register write, status request, drained units, port-B link enable
     - toggle with held bundle, toggle, Gray count, level
   * - core
     - link
     - ``core_ready``, line ready, status snapshot, port-B link permission
     - level, toggle with held bundle, toggle with held bundle, level

The FIFO's data are read from the adc-domain flop array only at entries that the synchronized
write pointer shows as written.

Modes and constraints
---------------------

``func`` has ``test_mode`` at 0. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and every flop is
clocked from ``core_clk`` at 25 MHz through the test muxes. Capture (``test_mode`` 1, ``scan_en``
0) uses the same clocking. Each mode has its own constraints, arranged by clock and interface.
Both hold ``test_mode`` by case analysis and apply 300 ps setup and 50 ps hold uncertainty and a
5% derate on cell and net delays, early and late.

The ``func`` constraints define ``core_clk``, ``adc_clk`` and ``link_clk`` at 10 ns and ``ul_clk``
as a copy of ``link_clk`` on its output port. The three clocks meet only at synchronizers, Gray
counts and toggles with held bundles, so each pair that crosses is bounded by one period of
maximum delay, ignoring clock latency, to keep a crossing's skew within one destination cycle, and
has no hold check. ``scan_en`` is held at 0 by case analysis. Once the clock tree is built, port B
of the line memories gets two clocks at the switch output (``u_out``), ``port_b_link`` from
``link_clk`` and ``port_b_core`` from ``core_clk``. They are physically exclusive, and their
pairings with the clock that is not selected are bounded like crossings. The tree builder cannot
work with two clocks on one pin, which is why these clocks are made only after it.

The ``shift`` constraints define only ``core_clk``, at 40 ns, which reaches every flop through the
test muxes. They leave ``scan_en`` free and declare no clock groups, so capture paths between the
three trees are timed for setup and hold as well. Every other input and output is timed against
the ``core_clk`` pin with 10 ns on each side. ``rst_n`` reaches every flop past the bypassed
synchronizers and is a tester input like the others, so its recovery and removal are timed
against ``core_clk`` with the same 0 to 10 ns at the pin.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - paths
     - mode
     - exception
     - reason
   * - from ``strap``
     - both
     - maximum delay of one period, ignoring clock latency, no hold check
     - The straps are tied on the board and never change while the chip runs.
   * - from ``rst_n`` to the reset synchronizers
     - func
     - maximum delay of one period, ignoring clock latency, no hold check
     - The reset is asynchronous and the synchronizers retime its release. Recovery and removal
       from each synchronizer output stay timed.
   * - crossings between ``core_clk`` and ``adc_clk`` or ``link_clk``
     - func
     - maximum delay of one period, ignoring clock latency, no hold check
     - The clocks are asynchronous and every crossing is synchronized.
   * - ``port_b_link`` with ``core_clk``, ``port_b_core`` with ``link_clk``
     - func
     - as crossings
     - Only the pairing with the selected clock is used, and the switch changes over only while
       the framer is stopped and the memories are disabled.
   * - from ``port_b_link`` to the SCD pins of ``link_clk`` and ``port_b_link`` registers
     - func (sign-off)
     - false path
     - SCD is read only with ``scan_en`` high, which this mode holds low, and the shift mode times
       these scan hops at 40 ns. Without it a lockup latch on port B's tree, which launches on the
       falling edge at the far end of the switch, is timed against the framer's next edge.

The one false path lies inside the link clock, so it rests on a proof: the scan flush script
traces the SCE pin of every scan flop in the final netlist back through buffers alone to the
``scan_en`` pad, and fails on any other driver, so holding ``scan_en`` low selects D at every scan
flop. The crossings keep their bounds, because the exception starts only at ``port_b_link``. Inputs have a 1.0 ns transition and
no driving cell, because a driving cell would add its own delay to the budgets, which are given at
the pins. Outputs drive 2.0 pF of trace and receiver, the load that the output pad
``sg13g2_IOPadOut16mA`` is specified for: its Liberty limits the pad pin to 2.1 pF at the slow
corner. The board must keep each uplink line within that load, as the integration notes state.

The flow reads the ``func`` constraints with two differences, which sign-off does not see. It
leaves ``scan_en`` free as a 0 ns input on ``core_clk``, so that repair sees the shift paths too,
and bounds it at 40 ns once the tree is built. Repair on the clock tree also leaves the uplink
outputs unchecked, because the flow times both corners at once there and the forwarded clock's
latency then mixes them. Sign-off times the uplink one corner at a time.

The flow also gives the paths from ``adc_data[7:0]`` to the SCD pins the hold check of the shift
mode, which it does not load, against the core clock's latency at each chain's first flop. In the
functional mode the same paths are adc-to-core crossings, bounded to one period from the pin after
the 5 ns ADC input delay, which limits the delay that the repair can insert. Each chain therefore
starts at the ADC input flop of its own scan input pad, whose functional input path is the same
pad net, so the hold delay that shift mode needs there also counts against the functional input
budget of that flop alone. Other hold checks of the shift
mode are repaired by a pass of their own: once the trees are built and the functional repair is
done, a separate session reads the ``shift`` constraints and repairs hold at both corners on the
tree stage's database. The paths it repairs are test paths (the scan inputs to the first flops,
shifts between tree branches and capture paths between the domains); the global route's reports
read the functional slack after it.

Resets
------

``rst_n`` asserts asynchronously and is released through one ``reset_sync`` per domain
(``u_core_reset``, ``u_adc_reset``, ``u_link_reset``), so each domain leaves reset on the second
rising edge of its own clock after ``rst_n`` rises. In test mode the synchronizers are bypassed and
the tester drives reset directly. Every flop has an asynchronous reset.

The port-B clock switch has two synchronizers of its own, ``u_switch_core_reset`` on ``core_clk``
and ``u_switch_link_reset`` on the link clock. Its enable flops run on the falling edge and have
only half a cycle to recover from the release, which the end of a domain's reset tree cannot meet,
so each short synchronizer feeds only the switch. Every ``reset_sync`` is kept as its own pair of
flops, because synthesis would otherwise merge identical ones and their loads.

``rst_n`` must stay low for at least 100 ns. Every flop, synchronizer and toggle is cleared by the
low level, so no clock has to run during the pulse and no pipeline has to be flushed. The pulse only
has to pass the pad and the reset trees and meet the flops' minimum pulse width at the slow corner,
which is a few nanoseconds, and 100 ns keeps a wide margin over that. The comb clear runs after
release and ``core_ready`` holds the ports closed until it ends, so the pulse does not have to
cover it.

Every domain is reset by ``rst_n`` together. A domain is in reset alone when its clock is stopped
while ``rst_n`` rises, because it then stays in reset until two edges of its clock arrive.

* With the adc domain alone in reset, the FIFO stays empty and ``frame_align`` waits unlocked. The
  core and link keep working, status packets are sent, and an armed line waits for decimations. When
  the clock runs, the FIFO fills and ``frame_align`` locks on the next marker.
* With the link domain alone in reset, the downlink accepts nothing and the uplink stays idle with
  ``ul_valid`` low. The core keeps processing samples. No line can be armed, because arms arrive on
  the downlink.
* With the core domain alone in reset, the FIFO is not written and downlink packets are ignored,
  because both wait for ``core_ready``. The framer stays idle because it has neither a line nor a
  status request.

The readiness of each port after reset is given in the nerine-ddc interface specification, section
Reset and readiness.

Test
----

Eight scan chains of equal length use mux-D scan flops (``sg13g2_sdfrbpq_1``), with lockup
latches (``sg13g2_dllrq_1``) where a chain crosses between branches of the tree. In test mode
``adc_data[7:0]`` are the scan inputs and ``ul_data[7:0]`` the scan outputs of chains 0 to 7. No
chain ends on the first stage of a synchronizer. The clock gates are transparent while
``scan_en`` is high.

The flow replaces every flop by its scan twin, ``sg13g2_sdfrbpq_1``, before the power grid is
built, and connects each scan enable to the net of the ``scan_en`` pad. Synthesis maps every flop
to a cell whose scan twin has the same pins, so ``sg13g2_dfrbp_1`` is not used. Each chain output
is a tie-low cell in ``nerine_core`` (``g_scan_out[i].u_tie``, ``sg13g2_tielo``) in the RTL.

The chains are stitched after global placement, ahead of legalization
(``flow/scan_stitch.tcl``). Chain i starts at the input flop of ``adc_data[i]``, beside its pad.
The other flops are grouped by the clock net that drives them, ordered in a serpentine within each
group and the groups from west to east, and the order is cut into eight chains of equal length
after the first flops. The first stage of a synchronizer feeds only a flop of its own clock net,
never a lockup latch or a scan output, so the stitcher moves each first stage ahead of such a flop
in its chain. A lockup latch (``sg13g2_dllrq_1``, its
reset tied high) is placed where a chain passes from one clock net to the next, beside the flop
that launches into it, whose clock it takes. Placed beside the flop that it feeds, the latches
pulled the adc tree across the die. The latch's output has only the half cycle after it opens,
less the skew between the two branches, to reach the next flop. Where that flop is more than
250 um away, the hop therefore starts at an ``sg13g2_buf_4`` beside the latch. In the release
run of closure round five an unbuffered latch on the port-B branch, whose clock arrives 3.3 ns
after the framer's, drove a 1,020 um hop at 0.78 ns and missed setup in the functional mode. The two enable
flops of the port-B clock switch control a clock and stay out of the chains, with their scan
input on their own output. In test mode the port-B branch takes ``core_clk`` from the mux after
the switch, like the adc and link trees, so every chain shifts on one clock. The flow writes the
chain list (chain, position, flop, clock net) beside its results, and ``scripts/scan_flush.sh``
shifts a random stream through every chain of the final netlist and compares every bit at every
scan output.

Memory BIST runs March C- on all ten macros through their BIST ports: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with backgrounds of all zeros and all ones and the
bit mask all ones. The eight line memories are tested in parallel through port A (1024 words), then
through port B, then the two comb memories in parallel (64 words). The registered output of each
read is reduced to two bits per memory (any bit set, every bit set), which are registered and
judged against the expected background one cycle later. This keeps the expected bit off the wide
compares. A mismatch sets that memory's bit in the fail map, and the map that the status reads
includes the judgement still in flight, so the extra cycle changes neither the map nor the run
length. March C- has 10 operations per word, which gives 10 x 1024 x 2 + 10 x 64 = 21,120 cycles.
The enable changes and quiet cycles of the three phases add 11 cycles and the two clock switches
about 7 each, so a run takes 21,145 core cycles (0.21 ms) with both clocks at 100 MHz. The
testbench measures the run through status requests and accepts 21,145 +- 100 cycles. A second
run (``test=bist_length``) brackets it to 21,145 +- 2 cycles with starts sent at exact link
edges, one accepted just after a run has ended and one refused just before, and the 2 cycles
cover the two clock switches, which take a cycle more or less with the link clock's phase.

Each phase raises its ``BIST_EN``, leaves one quiet cycle, runs the March, leaves two quiet cycles
and drops ``BIST_EN``, so ``MEN`` and ``BIST_MEN`` are low for at least a cycle either side of each
``BIST_EN`` change. Before the port-B phase the port-B clock is switched from ``link_clk`` to
``core_clk``, and ``B_BIST_EN`` drops one cycle before it is switched back. The functional enables
of the comb memories are held low while ``bist_busy`` is high, although the comb datapath keeps
running. A start is refused while a line is armed, running or draining, so the framer is idle, when
the same ``CONTROL`` write sets ``LINE_ARM``, and while a run is in progress. Both switches need the
link clock, so a run waits at the next switch while the link clock is stopped.

When the run ends, ``bist_done`` is set and the comb clear follows. The clear counts as done once
the comb's clearing signal has risen and fallen, and the settling follows. It lasts 96 frames and
until the comb is settled, which is a few cycles longer when the clear dropped a decimation. Arms
are refused from the start until the settling ends, about 22,160 cycles after the start with
10-cycle frames.
A new start is accepted during the clear or the settling and begins a new run.

Floorplan
---------

Die outline
~~~~~~~~~~~

The die is pad-limited in height. Each end of an edge takes 320 um: the 70 um seal-ring offset,
the 70 um bond pads outside the pad cells and the 180 um corner cell. Each pad takes its 80 um
width and at least 1 um of filler on either side. The west edge holds 26 pads, so::

    H >= 2 x (70 + 70 + 180) + 26 x 82 = 2772 um

and the die is 2780 um high. The core box is inset 360 um on every side, the 320 um up to the inner
edge of the pad cells and 40 um for the core ring. The ring takes 32 um of that (a 6 um offset and
two 10 um lines 6 um apart). The flow fills the core box with whole sites (0.48 um) and rows
(3.78 um), so its far edges fall short of W - 360 and H - 360 by up to a site and a row.

The analog team keeps the die's northeast quarter of the width and third of the height. Inside the
core box that corner runs from x = W/4 x 3 and y = 2H/3, rounded up to the 5 nm grid, to the core
box's far edges. The analog block's view is generated to exactly that corner
(``scripts/analog_views.py``), is placed in it, and the corner is the keep-out. The corner's west
edge must fall on the 0.48 um Metal2 track grid, so W is a multiple of 16 um. At W = 2864 um the
corner is 355.68 x 565.865 um (0.201 mm2), with its lower left at (2148, 1853.335) um.

Utilization is the area of standard cells, excluding fill cells, divided by the free area. The
free area is the core box less the SRAM macros, their halos and the analog corner. The SRAM pin
channels carry logic and count as free. The target holds on the final layout, so the width is
chosen from the cell area of the final layout::

    F(W) = (W - 720)(H - 720) - A_sram - A_halo - A_analog(W) = A_final / 0.52

A_sram is 2.214 mm2 (eight 2P and two 1P macros), A_halo about 0.156 mm2 and A_analog about
(W/4 - 360)(H/3 - 360). At H = 2.78 mm the core box is 2.056 mm high and the corner takes a quarter
of each added um of width over 0.566 mm, so the free area grows by about 1.92 mm2 per mm of width.

The cell area of the final layout is about 10% above the placed area, because the clock trees,
the hold cells of both modes and the post-route ECO come after placement. Release 1.1 placed
0.873 mm2 and ended with 0.961 mm2 on a 2816 um die, whose free area of 1.748 mm2 gave 54.9%.
52% at 0.961 mm2 needs F = 1.848 mm2, 0.100 mm2 more, which is 52 um of width. The nearest width
on the 16 um step is 2864 um, with 1.840 mm2 of free area (52.2% at 0.961 mm2). The die is
2864 x 2780 um (7.96 mm2), inside the outline goal of 8.0 mm2. The placed design is held to the
target at its cell area times the growth of 1.10, and the final layout at its own cell area.

The added 48 um falls between the macros, which stay at their core edges, pin channels and pads.
In release 1.1 the most crowded logic was the southwest region between the west core edge and the
southeast block (65 to 75% of each 100 um bin) and the band under the comb memories west of the
southeast block (63 to 69%), with the north arm beside the analog corner next (50 to 67%). The
southwest region and the middle band each gain the full 48 um, since the southeast block stays
flush with the east edge, and the north arm gains 36 um, the width less the corner's quarter.

A trial outline of 2.55 x 2.70 mm with a 280 um inset was used before the cell area was known. It
left no room for the bond pads and the core ring and gave 48% at 0.8 mm2 of cells, and the outline
above replaced it.

Placement
~~~~~~~~~

The core is an L around the analog block. Its black box, ``nerine_analog``, has the signal pins
``clk``, ``bias_en``, ``temp_code[9:0]`` and ``temp_valid`` on its south edge, and VDD and VSS on
TopMetal1 in its LEF only.

* The line buffer is two blocks of four macros, each two rows of two whose pin edges face a shared
  channel of about 100 um, rounded up to whole rows (1391 x 873 um). The lower row is mirrored so
  that its pins face north, and the upper row faces south. One block sits flush with the
  southeast corner of the core box. The other sits in the northwest, flush with the north edge and
  reaching into the north arm, 60 um in from the west core edge so that the input flops of the
  northern ADC pads stay beside their pads. Macros have a 20 um halo on the edges without pins and
  between the two macros of a row. The write bus fans out once from the line writer to the eight
  wrappers' write registers, each beside its memory's pins, because the eight strips have all
  their pins on one edge.
* The framer sits at the east mouth of the southeast block's channel beside the uplink pads. The
  northwest block's read data leave its wrappers' flops at its channel and cross to the framer.
* The comb macros lie side by side at the top of the middle band, under the northwest block and
  flush with its west edge, and share one halo with it. Their pins face south to the integrators
  and the comb's staging registers, so the band below the row is open from the west core edge to
  the east. At the foot of the band, over the southeast block, the row reached 200 um west of that
  block, and the nets from the staging registers placed under that end were routed round it.
* The DSP logic (FIFO read side, NCOs, mixers, loops, integrators) fills the middle band and the
  southwest, next to the ADC pads. Each ADC input flop is placed and fixed in the core row facing
  its pad before global placement, so every one is within 100 um of its pad.
* ``downlink_rx`` sits by the east pads. Configuration is quasi-static and may cross the die.

Signals route on Metal1 to Metal5. The global router uses 10% of the Metal1 capacity and 35% of
the Metal2 capacity, which leaves those layers to pin access and short hops, 50% of Metal3 and 85%
of Metal4 and Metal5.

The floorplan check in CI holds the placed design and the flow settings to these figures:
utilization, cells in keep-outs, macro pin sides and channels, halos, pad order and spacing, the
distance of the ADC input flops from their pads, macro placement, routing layers, scan flops,
supply connections and TopMetal2 spacing. It also reads the ``func`` constraints and fails on a
name that matches nothing or an unconstrained endpoint.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers carry spare cells, so that a late change to the logic can be made
in the metal and via layers alone. The changes expected late are small: a decode or enable term, a
counter or comparator bit, a flag with its clear, a mux select. Each group of spares holds the
gates for about one such change and one flip-flop with asynchronous reset for a new flag or bit.

.. list-table::
   :header-rows: 1

   * - cells in a group
     - count
     - used for
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - decode and enable terms, polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term with its qualifier, set and clear of a flag
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a counter or comparator bit
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path
   * - ``sg13g2_buf_1``
     - 1
     - a long hop or a split load
   * - ``sg13g2_dfrbp_1``
     - 1
     - a flag or counter bit
   * - ``sg13g2_tielo``
     - 4
     - the 27 inputs, at most 8 on a tie net (the Liberty fanout limit)

A group takes 194.1 um2. About 1% of the standard-cell area is kept for spares, and that area is
taken on the final layout, which is about 1.10 times the placed cell area (section Die outline),
so the flow places round(0.01 x 1.10 x placed logic area / 194.1 um2) groups. The placed logic of
release 1.3 is 0.872 mm2, which gives 49 groups (833 cells, 9,513 um2). On the final layout they
are 0.98% of the 0.968 mm2 of standard cells and about half a point of utilization, inside the
52 +- 1% band.

The groups are placed right after global placement (``flow/spare_cells.tcl``). The core, taken
from its rows, is cut into tiles of 300 um, and a tile whose standard cells cover at least 1.5% of
it on the final layout is a logic region. Cells spread into neighbouring tiles after global
placement, so at that point every tile with at least 0.5% gets one group, and the groups left over
go to those tiles in proportion to their cell area (largest remainders). A region's logic is cut along its
longer side into slices of equal cell area, one for each of its groups, and a group is put at the
logic cell nearest its slice's centroid, so that it lands in rows that hold logic. Three more
groups sit at the centroids of the registers of the I/O units: ``adc_capture`` by the west pads,
``downlink_rx`` and ``uplink_framer`` by the east pads. The legalizer then places the groups with
the rest of the logic, after which they are fixed. No register may lie more than 350 um from the
centre of a group. The farthest are the northern ADC input flops beside their pads, 302 um from a
group on the final layout of release 1.3, whose 31 logic regions each hold at least one group.

Every input of a spare is held low by a tie cell of its group, outputs are left open, and the
flip-flop's D, CLK and RESET_B are tied low, so it is held in reset with Q at 0. Gates and tie
cells are dont_touch, which keeps repair away from them. The flip-flops are not, because the
clock tree builder stops on a dont_touch flop. They use the plain ``sg13g2_dfrbp_1``, which
synthesis never maps, and so lie outside the scan chains and the clock trees. With a tie cell on
its clock pin a spare flop is no timing endpoint. The floorplan check lists the spare flops by name
as excluded from its scan flop and clock items and fails on any other register whose clock pin
carries no clock. ``scripts/spare_table.py`` writes the table of spares (name, cell, place,
nearest logic region) from the final layout into the integration notes, and fails when a logic
region has no group, a register lies beyond 350 um, a spare is not fixed, or a spare input is
off its tie net outside an ECO.

An ECO that takes a spare flop connects its CLK to a leaf net of the clock tree of its domain that
drives fewer than 8 sinks, its RESET_B to the net that the neighbouring registers of the same
domain take their reset from, and its D to the new logic. The flop then joins that tree and is
listed as an added sink in the ECO's frozen clock-tree item. It stays outside the scan chains.
The instance names are ``spare_gNN_KIND_K`` (group NN, a kind from the table, index K), so that an
ECO can pick the free cells of a group by name.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.4 changed the downlink error count (interface specification, section Downlink packets)
on release 1.3's layout without new base masks, as a metal-only ECO on the spare cells. From
release 1.5 the sources carry that change and the layout is built from them, so the ECO is not part
of the build or of CI. Its scripts, patches and sign-off configuration stay in ``eco/`` as the
method for the next metal-only change, and they run at the commit that the README names. There, the
change to the RTL, model, cases and bench is a set of patches that ``make eco-source`` applies to a
copy, and ``make eco-base`` compares the rebuilt final DEF with the released digest
(``eco/base.sha256``) and stops on any difference, since a rebuild at another thread count gives
other base layers.

The logic step (``make eco-logic``) synthesizes the patched copy with the base's own synthesis,
finds the registers whose next state differs from the final netlist by simulation, and proves
every other register and output unchanged. It then looks for one net of the base netlist whose
new function, fed from nets that already exist, gives the patched behaviour, maps that function
onto spare gates and proves the patched netlist equal to the patched synthesis in the functional
mode. The group is the one with the least wiring: the sum of its distances to the nearest pin of
each base net that the new logic reads and to each load pin that it takes over. A spare pin counts
as reachable only where a Via1 on a track crossing inside the pin, with its Metal2 pad and spacing,
is clear of every other net, because the router leaves every other net where it is. Spare outputs
are open in the base, so other nets' Metal2 often runs over them.

The layout step (``make eco-layout``) connects the spare pins on the final database and routes
only the changed nets. The changed layers are named before the run: Metal1 to Metal4 and Via1 to
Via3. Metal5, TopMetal1 and TopMetal2 carry the grid, and they, Via4 and above, and the base layers
are never touched. Each changed net is routed again whole, and two of the nets that the change
reads run 300 um on Metal4 in the base. Held to Metal3 (five masks), one of them, a ``nor4_2`` output,
grew from 492 to 1,134 um of wire, and its slew at the slow corner reached 2.56 ns against the
Liberty limit of 2.51 ns. With Metal4 it stays at 1.81 ns, so Metal4 and Via3 are the fewest
layers that work. The router works in a
scratch session in which every other net is special wiring, because it moves the regular wiring
of neighbouring nets otherwise, and the new wiring is then spliced into the database. A compare
step fails when any wire or via of an unchanged net differs or a changed net differs outside the
named layers. Fill is taken from release 1.3's stream on every layer but the changed metals, which
are filled again by the flow's own fill step. ``make eco-masks`` lists the changed masks from a
per-layer XOR of the two streams.

The ECO has a sign-off configuration of its own (``eco/nerine_eco.toml``), with the same limits
as the base. Its bench is the patched one, ``files.synth`` is the patched synthesis, so that
equivalence proves the patch, and a frozen table holds ports, pins, pin order, outline, placement,
clock tree and base layers, and every routing and cut layer not named as changed, to release
1.3's final database. Its goals allow no cell added, removed, moved or resized.

Pads
~~~~

All 70 pads are SG13G2 I/O cells of 80 x 180 um with corners of 180 x 180 um. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The pinout and order are inherited from the
previous part. West and east edges are listed south to north, and south and north edges west to
east. Supply pads are never abutted. The west, south and east edges are cut into equal slots with
a pad centred in each, so every pad has a filler on both sides.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - west (26)
     - IOVss, IOVdd, VSS, VDD, ``adc_data[0]`` to ``adc_data[7]``, ``adc_clk``, ``adc_frame``,
       ``adc_data[8]`` to ``adc_data[15]``, VDD, VSS, IOVdd, IOVss
   * - south (10)
     - IOVss, IOVdd, VSS, VDD, ``core_clk``, ``rst_n``, VDD, VSS, IOVdd, IOVss
   * - east (24)
     - IOVss, IOVdd, VSS, VDD, ``ul_data[0]`` to ``ul_data[3]``, ``ul_clk``, ``ul_valid``,
       ``ul_data[4]`` to ``ul_data[7]``, VDD, VSS, ``dl_data[0]`` to ``dl_data[3]``,
       ``dl_strobe``, ``dl_clk``, IOVdd, IOVss
   * - north (10)
     - IOVss, IOVdd, ``test_mode``, ``scan_en``, ``strap[0]`` to ``strap[3]``, IOVdd, IOVss

This gives 42 signal pads, six VDD and six VSS core pads and 16 pad-ring supply pads. On the east
edge the uplink pads and both core supply pairs sit beside the core body below the analog block.
The six downlink pads and the last I/O supply pair face the analog block, and their nets reach the
core through the channel between the pad ring and the block. On the north edge the first I/O
supply pair sits at the west end, and the six signal pads and the last pair are packed at the east
end, past the northwest line memories. Spread evenly, they put ``scan_en`` over those memories,
where a repair buffer on its net could not be legalized.

Power grid
----------

The core is fed by six VDD and six VSS pads, two pairs on each of the west, south and east edges.
The grid has the following parts.

.. list-table:: Core grid
   :header-rows: 1

   * - part
     - layers
     - width (um)
     - spacing and pitch (um)
   * - ring round the core box
     - TopMetal1, TopMetal2
     - 10
     - 6 apart, 6 outside the core box
   * - straps, north to south
     - TopMetal1
     - 6
     - pitch 75.6
   * - straps, east to west
     - TopMetal2
     - 5
     - pitch 75.6
   * - straps across each SRAM
     - Metal5
     - 3
     - pitch 30
   * - cell rails
     - Metal1
     - 0.44
     - every row

The ring is a rectangle round the whole core box, not the L, so no ring runs along the analog
block's west and south edges. It joins the pad ring's core supply rails at every pad cell, which the
VDD and VSS pads feed. The cell rails join the TopMetal1 straps through via stacks. The SRAMs'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run north to south on Metal4, so the Metal5 straps cross
each macro, join those pins and rise to the TopMetal1 straps. Over a line memory the VDD straps
begin 10.5 and 40.5 um above the macro's lower edge. The comb memories stand with their pins
south, so ``VDDARRAY!`` takes their upper 18.9 um, and their VDD straps begin 20.5 and 50.5 um above
the lower edge, one across each of ``VDD!`` and ``VDDARRAY!``. An obstruction keeps the core's
TopMetal1 straps off the analog block, whose own TopMetal1 carries two supply bars per net. The
TopMetal2 straps cross the block and join those bars: at the 2864 um die seven straps of each net
cross it, with 14 arrays of 2 x 4 cuts per net.

The TopMetal2 straps are 5 um wide, so the 5 um spacing that TopMetal2 lines wider than 5 um need
over a parallel run of more than 50 um concerns only the 10 um ring lines, which are 6 um apart.
The floorplan check measures the spacing on every TopMetal2 shape of the grid, straps included.

The north arm has no pads of its own. It is fed from the west edge's northern pair and across the
joint from the body, so the EM limit bites at the pad connections and at the joint. The grid is
not yet widened there. How much to widen it is left to the IR and EM analysis of the routed design.

The limits are set at 1.25 times the peak workload's power. The static drop must stay at or below
2% of the supply on each rail, and the current in every core grid wire and via at or below 50% of
the DC limit in the technology LEF. Drop and current both scale linearly with power, so at the
workload's own power the limits are 2% / 1.25 = 1.6% and 50% / 1.25 = 40%, and the analysis runs
at that power. The derated EM limit follows from the 125 °C junction temperature over a 15-year
life. The peak workload is every lane mixing full-scale noise on every element while a line fills
and the previous one drains. The ring reaches the pad ring through TopMetal2 stubs on the west and
east edges, where the ring's sides are TopMetal1. The pad cells' rails stop 2 um short of their
inner edge, so the grid generator joins a pad with a TopMetal2 bar over the cell, and on the south
edge, where the ring's side is TopMetal2 as well, it cuts that bar short of the ring and drops it.
Each south pad therefore gets bars of its own (``flow/pdn.tcl``): a VSS pad a 20 um TopMetal1 bar
from its rail, under the VDD ring, to the VSS ring, and a VDD pad a TopMetal2 bar from its
TopMetal2 pin onto a TopMetal1 bar under the VDD ring. Without them the two south pairs fed the
core through the pad ring's own rails and carried about a tenth of a west or east pad's current.
On the layout of release 1.3, with every pad joined, the static drop at the workload's power was
0.330% on VDD and 0.259% on VSS, the worst grid wire carried 17.3% of its DC limit (21.6% at
1.25 x, a VDD Metal1 rail at 1069.81 um, 366.66 um) and the worst via 3.5% (4.4% at 1.25 x, a
TopVia2 array in the bar of ``u_pad_s03_vdd``), so the grid needs no widening at the pads or at
the joint for these limits ("Power integrity", section "Summary"). The first routed layout read 0.40%, 0.37%, 32.2%
and 3.4%.

Timing budget
-------------

At the slow corner (1.08 V, 125 °C) a register-to-register path has 10 ns less 300 ps setup
uncertainty, 9.7 ns. The 5% late derate leaves 9.7 / 1.05, about 9.2 ns, of nominal delay for
clock-to-output, logic, wire and setup. The one-cycle loops that must fit are the NCO phase update
(three 32-bit operands), each integrator add, the PI integrator and the CRC-32 byte update.
Multipliers are pipelined. The 2P macro's read access is 7.4 ns at the slow corner, 7.77 ns derated,
which leaves about 1.9 ns to the capturing flop. The 1P macro's 5.2 ns leaves about 4.2 ns. Input
hold at the macros is about 1 ns at the slow corner. Hold is checked at the fast corner as well,
with 50 ps uncertainty. The port budgets in the nerine-ddc interface specification leave 4.7 ns
inside the die for the ADC inputs, 5.2 ns for the downlink and 5.7 ns for the uplink, before
derating.

Placed timing at the slow corner must come within 5% of the period (0.5 ns) before routing. The
first placement had a worst slack of -3.97 ns, and four RTL paths were far over the budget: the
subtract ahead of the cosine lookup, the comb's staging select into its subtract, the BIST compare
and the framer's byte select into ``ul_data``. The switch's falling-edge flops also failed
recovery at the end of the shared reset tree. Each path was shortened as described above, and with
setup repair on the legal placement the worst slack became -0.02 ns (run record "First placement
of the full die").
Detailed routing starts only from a global route whose worst slack at both corners is no worse
than -0.5 ns for setup and -0.1 ns for hold. The repair on the global route's parasitics runs in
two rounds, each followed by legalization and an incremental global route, because the new routes
of the first round's changes move other nets off the paths that it saw. The global route's
estimates use a resistance and capacitance per layer fitted to the kit's extraction of a routed
layout (``flow/layer_rc.tcl``, made by ``scripts/fit_layer_rc.py``). The platform's table gives
Metal5 less than half the extracted capacitance (0.086 against 0.202 fF/um), and the nets that
detour round the memory blocks run mostly on Metal5, so the repair left them on small drivers and
the loss appeared only after extraction. With the fitted values the estimate of the routed layout
reads within a few percent of its extraction (-2.276 against -2.293 ns of setup). Placement and
the clock trees keep the platform's values per unit length.

Routing and extraction still add what the global route's guides do not fix, so a post-route ECO
follows (``flow/route_eco.tcl``). Its setup session repairs slew, capacitance and setup at the
slow corner, with 20% slew and capacitance margin and 0.3 ns of setup margin. A shift session
then repairs the shift mode's hold with both corners loaded and 0.15 ns of margin, and a hold
session the functional hold at the fast corner with 0.1 ns of margin. A recover session last
repairs slew, capacitance and setup at the slow corner again, with the delay cells of both hold
sessions kept, because those sessions cannot see the functional slow corner. The functional
sessions load one corner each, because with both loaded the generated clocks (the port-B clocks
and the forwarded ``ul_clk``) take the slow corner's latency at the fast one.

Each session extracts the layout as sign-off does and repairs on that extraction, read with the
sign-off command's scale of the kit's nominal rules (capacitance times 1.12 at the slow corner and
0.88 at the fast one). Nets that a repair creates or moves have no wires of their own, so they
take the placement estimate: the estimate is made for every net first, the extraction then
replaces it wherever wires exist, and each session removes the wires of the nets at its new and
moved cells before it hands the layout on. The estimate per unit length is the platform's times
1.25 and times the corner's capacitance scale. On a routed layout the nets of 50 fF and more
extract 1.23 to 1.30 times their placement estimate (``scripts/fit_wire_estimate.py``), and with
the plain estimate a fanout buffer that the setup session added on the comb's phase select drove
161 fF where it had seen 127 fF, which turned the session's +0.298 ns into -0.435 ns at sign-off.
Up to six rounds run, so that each later round repairs on the extraction of the die as the round
before routed it, and the loop stops at the first round that changes nothing. The last change is
therefore always timed on the extraction of its own route. The clock buffers that the setup session
enlarges or adds count as changes as well, and are legalized even when nothing else is repaired.
Estimating on the global route instead made the installed router re-route its incremental
nets move by move, and its maze search aborted (``GRT-0183``, a heap underflow, and ``GRT-0116``)
in three sessions of the release run of closure round three. Each session routes its changed nets
globally once at its end, and every other net keeps the guides of the route stage. The recover
session then routes in detail only the nets left without wires (those at new, moved and resized
cells), and every other net keeps the wires that the sessions repaired on. Up to three rounds
after the detailed route place antenna diodes, as in the route stage. The core clock trunk keeps
its drawn wire, and is drawn again only if a round has removed it.

The installed extraction splits a few nets of a routed layout where several wires and a via meet
over a pin, although the layout joins them there (LVS matches them and the routing check finds no
open). In the routed layouts since release 1.5 these were tie-low nets of spare groups, on which
one pin or the tie cell's output became a network of its own. The setup session reads its
extraction for nets whose pins the resistor network does not join, and removes their wires, so
that the round routes them again. A route from the same pins took the same shape again, so a tie
cell that drives such a net first moves two sites east (legalized, and fixed again). The moved tie
cell counts as a changed cell. A plain reroute does not, so it never keeps the rounds going alone.
Each session extracts the layout in an OpenROAD process of its own (``flow/route_extract.tcl``).
The extraction reorders every wire of the database that it reads, and the detailed router then
read some reordered wires at the memory pins as diagonal segments and stopped (``DRT-1010``), so
the ECO used to route the whole die again. Routed incrementally, the two rounds on the release
layout of closure round five left -0.033 ns at one endpoint instead of -0.276 ns at three (run
record "ECO with an incremental route"). A new global route of the whole die,
as the ECO first did, took other paths round the memory blocks, whose pin channels are reached
only through their mouths and the gaps between the memories, and undid part of the repair (173
slew misses after it in the release run of the closure).

The repair judges a net by its Steiner tree, so a net that the router took round a memory row
reads short to it and keeps its misses. The BIST address of a comb memory ran 1.3 mm round the
east end of the comb row and reached the macro pin at 0.72 ns against its 0.595 ns limit through
both rounds of the trial. After its repair, the setup, shift and recover sessions therefore give
each load pin above 90% of its slew limit on the extraction an ``sg13g2_buf_4`` of its own beside the
pin, and each driver above 90% of its capacitance limit an ``sg13g2_buf_8`` beside it that takes
over the net. The margin covers the change that routing a round's repairs brings to nets nearby
(a gate across the comb row read under its limit after one round's repair and 316 fF against
300 fF after its route). The shift session covers the nets that are constant in the functional
mode, such as the scan enable's fanout tree. Clock nets are left to the tree's own repair, and the pads' board
loads (2 pF on the uplink) to their own limits. Setup has the same blind spot: in the release run
of closure round six the repair stopped at -0.232 ns on a port-B read hold mux (an
``sg13g2_nand2_2``, the largest NAND) driving 356 fF round a corner of the northwest block, with
no buffer worth adding on its Steiner tree. After their setup repair, the setup and recover
sessions therefore give each gate on the worst path of a missing endpoint whose output slews
more than 0.5 ns an ``sg13g2_buf_8`` beside it, and make such a smaller buffer an
``sg13g2_buf_8``.

The setup session also makes every clock buffer whose sinks see more than 150 ps at the slow corner
a ``sg13g2_buf_16`` (seven leaf drivers of the integrator arrays on the release layout of closure
round three), or gives an ``sg13g2_buf_16`` a second buffer for those sinks. A clock buffer's input
over 300 ps at the slow corner is treated in the same way, because the slow edge delays the whole
branch behind it, which the tree builder balanced on the placement estimate. On the first trial
layout of release 1.6, which lacked this rule, the ``adc_clk`` branch driver that feeds the input
buffer of ``adc_data[14]`` and ``adc_data[15]`` and a memory block's channel buffer drove 558 fF
from an ``sg13g2_buf_8`` (0.71 ns at the input buffer), and those two ADC input flops were clocked
0.537 ns after the mean of the ``adc_clk`` tree, over the 0.5 ns port skew limit. Where every slow
sink of an ``sg13g2_buf_16`` is a buffer input, its wire is what is slow, so the second buffer goes
halfway between the driver and the sinks. Placed on the sink, it left a 1.1 mm wire from the
driver of lane 1's gated integrator clock as it was, and on a trial layout each of the six rounds
added one more ``sg13g2_buf_16`` in front of the last, until that branch was 1.2 ns late in shift
mode and an integrator stage missed setup by 0.152 ns. The session also
repairs the ``test_mode`` net with its case analysis lifted, since
the net is constant in both modes and the repair otherwise passes over it. In the shift mode a
chain hop within one leaf has 0.15 to 0.2 ns of hold at the fast corner, so the earlier margin of
0.2 ns buffered 5,588 such hops. The paths that miss are those across tree branches and from the
scan inputs. In the shift mode every register is reached from ``rst_n`` and ``scan_en``, so its
clock must arrive within 1.2 ns of the mean over all registers. A register more than 1.1 ns early
gets ``sg13g2_buf_1`` cells on its own clock branch until it is within 0.9 ns (four for
``u_line_mem4.b_read_done``, which sits alone on an early leaf of the port-B tree). A register
more than 1.1 ns late takes its clock from an earlier buffer of its branch, one level at a time
and through its own clock inverter where it has one, until it is within 0.6 ns. The port-B clock
switch's ``b_enable``, on the falling clock edge, needed this on the layout of closure round
eight (1.53 ns late), because the core clock pad's fall is about 1.06 ns slower than its rise at
the slow corner. A register on the falling edge is
measured from its own edge, and the shift session runs whenever a register is more than 1.1 ns
off, even with hold met.
