FFT and search units
====================

This section describes three units: ``fft_real512`` in the chan domain, and ``boxcar_snr``
with ``sifter`` in the sys domain. Their arithmetic is that of *Search backend
specification* (sections "FFT and real-input unpacking", "Boxcars and S/N", "Sifting" and
"Candidate flags"), and their streams are those of *Unit interfaces*. Every port is
synchronous to the unit's clock ``clk``, and ``rst`` is active high and synchronous.

FFT with real-input unpacking
-----------------------------

``fft_real512`` packs each frame of 512 FIR outputs into 256 complex points, transforms
them with a radix-2 decimation-in-frequency pipeline that takes two points per clock, and
unpacks the real spectrum into pairs of bins. The pipeline is of the multipath delay
commutator kind. Each of the eight stages holds one butterfly and, on stages 0 to 5, one
complex multiplier. The files are ``fft_input.v`` (packing and frame buffers),
``fft_stage.v``, ``fft_commute.v`` and ``fft_delay.v`` (the pipeline), ``fft_unpack.v`` and
``fft_split.v`` (reorder memory and unpacking) and the top ``fft_real512.v``.

.. list-table:: Ports of ``fft_real512``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fir_valid``, ``fir_y``, ``fir_branch``, ``fir_frame``, ``fir_ok``
     - in
     - 1, 48, 9, 41, 1
     - FIR output stream of *Unit interfaces*
   * - ``out_valid``, ``out_k0``, ``out_k1``, ``out_x0``, ``out_x1``, ``out_frame``, ``out_ok``
     - out
     - 1, 8, 8, 36, 36, 41, 1
     - FFT output stream of *Unit interfaces*

.. list-table:: Parameters of ``fft_real512``
   :header-rows: 1

   * - Parameter
     - Default
     - Content
   * - ``TWIDDLE_FILE``
     - ``gen/tables/fft_twiddles.hex``
     - {re + im, im − re, re} of W256[k] for k = 0 to 127
   * - ``UNPACK_FILE``
     - ``gen/tables/fft_unpack.hex``
     - W512[k] for k = 0 to 255

Packing and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

A FIR word holds three outputs, so it completes one point (even branch) or two points
(odd branch), and the third output of an even word is held for the next word. Two
consecutive points differ in parity, so the points are stored in an even bank and an odd
bank, each one block RAM of 256 words of 32 bits. Each bank holds two frame slots of 128
points. The reader takes one slot in 128 clocks and delivers the pairs (z[n], z[n + 128])
for n = 0 to 127. It reads z[2p] and z[2p + 1] in one clock and z[2p + 128] and
z[2p + 129] in the next, so each bank does one read per clock.

A frame is complete when all its 512 outputs have arrived in consecutive words since its
branch 0. Consecutive means that every word has the branch of the word before plus 3
(modulo 512) and the frame index that follows from it. A word that breaks this rule
drops the frame in progress, and a frame is taken up again at the next branch 0. The write
slot changes only when a frame completes, so a broken frame is overwritten by the next
one. A frame needs at least 171 words, so completions are at least 170 clocks apart and
the reader (128 clocks) is always free when the next frame completes. With words on
every clock the pipeline is busy 128 of 170.67 clocks (75 %).

``out_ok`` is the AND of ``fir_ok`` over every word that carries an output of the frame.
A word shared by two frames counts for both.

Pipeline schedule
~~~~~~~~~~~~~~~~~

Stage s has the span h = 128 >> s. At stage position p (0 to 127 within a frame) it
takes the pair (z[g + i], z[g + i + h]) with i = p mod h and multiplies the difference
by W256[i << s]. The butterfly works directly on the output registers of the commutator
before it and registers its upper output u one clock later. Stage 6 registers both outputs
together, and the lower output v of the other stages trails u as given below.

The commutator after stage s delays v by h/2 less this lag, swaps the two paths during the
second half of every span, and delays the upper path by h/2 + 1, the last place being
the output register of its delay line. The lower path passes one register after the swap.
This regroups the pairs for span h/2 and keeps the rule i = p mod h at the next stage.
The swap select drives 72 multiplexers, so the stage registers it twice from its own
inputs, one copy for each path.

.. list-table:: Stages and delay lines (places)
   :header-rows: 1

   * - Stage
     - Span
     - Scaling
     - Twiddle
     - Lower line
     - Upper line
   * - 0
     - 128
     - halved
     - three multipliers, W[p]
     - 61, block RAM
     - 65, block RAM
   * - 1
     - 64
     - none
     - three multipliers, W[2 (p mod 64)]
     - 29, distributed RAM
     - 33, distributed RAM
   * - 2
     - 32
     - halved
     - three multipliers
     - 13, distributed RAM
     - 17, distributed RAM
   * - 3
     - 16
     - none
     - three multipliers
     - 5, distributed RAM
     - 9, distributed RAM
   * - 4
     - 8
     - halved
     - three multipliers
     - 1, register
     - 5, distributed RAM
   * - 5
     - 4
     - none
     - two multipliers
     - none
     - 3, registers
   * - 6
     - 2
     - halved
     - W[0] or W[64], identity or times −j
     - 1, register
     - 2, registers
   * - 7
     - 1
     - none
     - W[0], identity
     -
     -

A line of five places or more is a memory. A distributed RAM line of n places reads the
word written n − 1 clocks earlier into its output register, and it has the smallest
power-of-two depth that holds n − 1 words. Where n − 1 is itself a power of two the word
is overwritten in the clock that reads it, which is safe because the read is
asynchronous. A block RAM line has a fabric register after the RAM output, because the
block RAM output is slow (4.3 ns clock to output), and its 64 words never put the read
and the write on one address.

Stages 0 to 4 form the complex product of the difference (x, y) and the twiddle
(c, d) from three real products, c (x + y), x (d − c) and y (c + d), with
re = c (x + y) − y (c + d) and im = c (x + y) + x (d − c). The sums are exact in integers,
so the rounding by 16 bits sees the same value as with four products. The twiddle table
holds d − c and c + d next to c. Their magnitude stays below 65,536 √2, so they fit the
18-bit operand. x + y needs 19 bits, so its multiplier takes the upper 18 bits and the
lowest bit adds c to the rounding bias instead.

.. list-table:: Lower path of stages 0 to 4, clocks after the butterfly inputs
   :header-rows: 1

   * - Clock
     - Work
   * - 1
     - x (d − c) and y (c + d) enter their multipliers, x, y and c their registers
   * - 2
     - (x + y) >> 1 and c enter the third multiplier, the bias 2^15 + c ((x + y) mod 2) its
       register
   * - 3
     - bias − y (c + d) and bias + x (d − c)
   * - 4
     - 2 c ((x + y) >> 1) added to both, v is these sums rounded by 16 bits and saturated

Stage 5 uses W256[0], W256[32] = (c, −c), W256[64] and W256[96] = (−c, −c) with
c = 46,341, chosen by p mod 4. Two multipliers form c x and c y, and W[32] and W[96] are
their sum and differences. W[0] and W[64] take no multiplier: their results are the
delayed difference itself or (y, −x), placed in the register that the sums use. v trails u
by two clocks.

Stage 6 only uses W256[0] = (65,536, 0) and W256[64] = (0, −65,536). Multiplying by them
and rounding by 16 bits returns the value itself or (im, −re), so the stage swaps and
negates with saturation (−(−131,072) becomes 131,071) behind its v register. The twiddle
tables of stages 0 to 4 are small ROMs in logic with a register behind them. Each of the
three parts is addressed by its own copy of the position, which the commutator before
(or the frame buffer, for stage 0) sends a clock ahead of the butterfly inputs.

A rounded difference on an even stage can reach 2^17, which does not fit 18 bits, so the
specification's sat18 of v is applied after the halving as well.

Every MULT18X18D of the unit and of ``boxcar_snr`` registers both operands and the
product inside the block (``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK`` on
CLK0, no pipeline register), so the product is ready two clocks after the operands.
nextpnr times this mode like the fully registered one, with a 0.58 ns clock to output on
P, so the path through the array between the operand and product registers is not timed.
This was checked on a small test design, in which the worst path started at P. The
unregistered multiplier takes at most 3.07 ns from A or B to P at speed grade 8 (Trellis
timing data), less than half of the 7.0 ns period at 143 MHz and of the 6.0 ns period at
167 MHz.

Reorder memory and unpacking pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At position p the last stage delivers z[2p] and z[2p + 1], that is Y(k) and Y(k + 128)
with k the 7-bit bit reverse of p. They are written at address k of a low bank (Y(0) to
Y(127)) and a high bank (Y(128) to Y(255)), each one block RAM with two frame slots. In
clock r = 0 to 127 of a frame the unpacking reads the words below.

.. list-table:: Unpacking reads
   :header-rows: 1

   * - r
     - Low bank
     - High bank
     - Bins
     - Twiddles
   * - 0
     - Y(0)
     - Y(128)
     - 0 and 128, each its own mirror
     - W512[0], W512[128]
   * - 1 to 127
     - Y(r)
     - Y(256 − r) at address 128 − r
     - r and 256 − r, each the mirror of the other
     - W512[r], W512[256 − r]

Two ``fft_split`` units form the two bins, each with three multipliers arranged as in
stages 0 to 4, so the sum with the even part comes a clock later than with four. The W512
table is one ROM with two read ports (two block RAMs of 18-bit halves), read a clock after
the data because the multipliers take the twiddle a clock after the odd part is formed.
The ROM output passes a register first, because the block RAM output is slow, and the
register after it forms d − c and c + d. Pairs come out in the order r = 0 to
127, and ``out_k0`` and ``out_k1`` are formed from a count of the pairs since the frame
began, so they are defined only while ``out_valid`` is asserted. The worst latency, from
the word that completes a frame to its last pair, is 412 clocks.

Reset
~~~~~

``rst`` is the chan domain reset. The unit copies it through ``reset_copy`` for the input
buffer, for each stage with its commutator and for the unpacking, so it leaves reset two
clocks after ``rst`` falls, on the same edge as the other chan units. The copies clear the
valid bits of every stage, the frame tracking, both slot pointers and the pair count. A
frame in the buffers or in the pipeline is lost, and no pair of it comes out after the
reset. The first frame after the reset is accepted from its branch 0. Data registers,
twiddles, positions, delay lines and their addresses have no reset. They keep stale data,
which is never read for a valid pair because every valid output of a commutator uses only
data of its own frame, and the position of the first stage follows the read count of the
frame buffer.

Boxcars and S/N
---------------

``boxcar_snr`` takes a group of four trial sums every three clocks, back to back, and
delivers one result record per group that holds a raw candidate or a trial or block
boundary. ``sifter`` takes these records in order. ``search_fifo.v`` holds the queues
and ``degraded_runs.v`` the degraded-run table of the sifter. Every stream between these
units and their neighbours is a credit stream (``credit_tx`` at the source, ``credit_rx``
at the sink), so every signal that crosses a unit boundary leaves a register and enters
one.

.. list-table:: Ports of ``boxcar_snr``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``g_*``
     - in, ``g_credit`` out
     -
     - trial-sum stream of *Unit interfaces*, one credit returned per group taken from
       the group queue
   * - ``valid_from``
     - in
     - 32
     - valid-from index of the ring
   * - ``threshold``
     - in
     - 16
     - threshold register, 1/256 units, signed
   * - ``k_width``
     - in
     - 126
     - K_w for width code w on bits [18w + 17 : 18w], signed
   * - ``raw_valid``, ``raw_credit``
     - out, in
     - 1
     - one result record in each clock with ``raw_valid``, one credit back per record
       taken by the sifter
   * - ``raw_hit``
     - out
     - 4
     - bit i set when time ``raw_t`` + i is a raw candidate
   * - ``raw_wcode``, ``raw_snr``
     - out
     - 12, 64
     - width code and S/N of each of the four times, time i on [3i + 2 : 3i] and
       [16i + 15 : 16i]
   * - ``raw_t``, ``raw_d``, ``raw_dmax``, ``raw_t0``
     - out
     - 32, 15, 15, 32
     - the group's g_t, g_d, g_dmax and g_t0
   * - ``raw_block_start``, ``raw_trial_end``, ``raw_block_end``
     - out
     - 1 each
     - first group of a block, last group of a trial, last group of a block
   * - ``dropped``
     - out
     - 32
     - raw candidates that found the bucket empty, since reset

.. list-table:: Parameters of ``boxcar_snr``
   :header-rows: 1

   * - Parameter
     - Default
     - Content
   * - ``G_QUEUE``
     - 16
     - depth of the group queue, equal to the engine's credits (``G_QUEUE`` of
       ``frb_top``)
   * - ``RAW_CREDITS``
     - 8
     - credits for the result stream, equal to ``RAW_QUEUE`` of the sifter

The settings (``valid_from``, ``threshold``, ``k_width``) enter a register and are taken
from it with the first group of each block, the one with ``g_first`` set and ``g_d`` = 0.

Prefix sums and boxes
~~~~~~~~~~~~~~~~~~~~~

The prefix sum P is kept modulo 2^22, because a box of 64 sums is at most
64 × 65,535 = 4,194,240 < 2^22 and the difference of two prefix values is then exact.
The unit keeps the prefix values of the current group and of the 16 groups before it
(64 times), so every box B_w(t + i) = P(t + i) − P(t + i − w) is one subtraction. For
w ≥ 4 the older value is in the same lane w/4 groups back. The first group of a trial
starts from P = 0. Boxes that reach into the previous trial occur only in the 64 warm-up
sums, which are never scored.

The two groups before the current one are kept in registers. Older prefix values go to a
distributed RAM of 16 words of 88 bits, written once per group. Groups are at least three
clocks apart, so the prefix values hold for three clocks and the RAM is read once in each
of them: 16 groups back for width 64, then 8 for width 32, then 4 for width 16 together
with the boxes of widths 1 to 8. The read address is registered a clock ahead. The boxes
are held for one more clock while D' is formed, and D' holds for the three clocks of the
multiplier schedule.

Because 16,384·w is a multiple of 8, D' = sat18((B − 16,384·w) >>> 3) is formed as
sat18((B >> 3) − 2^(11 + code)).

Multiplier schedule
~~~~~~~~~~~~~~~~~~~

A group needs 28 products D'·K_w, and three clocks give 30 slots on ten MULT18X18D.
Multipliers 0 to 6 have a fixed width, so only their D' input is multiplexed.

.. list-table:: Products per clock of a group (times t to t + 3)
   :header-rows: 1

   * - Multiplier
     - Clock 0
     - Clock 1
     - Clock 2
   * - 0 to 6 (width code m)
     - m, t
     - m, t + 1
     - m, t + 2
   * - 7
     - 0, t + 3
     - 1, t + 3
     - 2, t + 3
   * - 8
     - 3, t + 3
     - 4, t + 3
     - 5, t + 3
   * - 9
     - 6, t + 3
     - idle
     - idle

The operands and the product are registered inside each MULT18X18D (``search_mult.v``),
because the bare multiplier between two fabric registers does not reach 167 MHz. The slot
that selects the operands is itself a register. Each product is then scaled to
sat16(product >>> 13) into a register.

The largest S/N over the widths, the smaller width on a tie, is found on a 19-bit key
that holds the S/N in offset binary above the inverted width code, so one unsigned
comparison orders both. Lanes 0 to 2 leave the multipliers one per clock and pass a
three-level tree that compares and selects once per level and clock. Lane 3 is gathered
over the three clocks of its group.

A time is a raw candidate when it is not in the warm-up (t ≥ t0), its S/N reaches the
threshold, and its sweep start t − w + 1 − g_dmax is not before the valid-from index.
All index comparisons take the 32-bit difference as a signed number. The warm-up flags,
the sweep start limit and the threshold of a group wait in one queue and are read into
registers in the clock before lane 0 is scored. The threshold is kept in the offset form
of the key. The record fields (``raw_t`` to ``raw_block_end``) wait in a second queue until
the record is queued.

Raw-candidate bucket
~~~~~~~~~~~~~~~~~~~~

The unit keeps the bucket of raw candidates that may still pass to the sifter, a count
(``allowed``) of up to ``RAW_BURST`` that is 0 after reset. When the first group of a
block leaves the record queue, a clock before its hits are known, ``RAW_BUDGET`` is added
to the count, or the count is set to ``RAW_BURST`` if the sum would exceed it. The count
falls by the hits that each group keeps. The hits of a group are taken in time order, lane 0
first, so a group can keep its first one, two or three hits and drop the rest. The dropped
hits are cleared from ``raw_hit`` and added to ``dropped``. A group left with no hit and
without a trial or block boundary queues no record, so the sifter sees nothing of it.

The count is subtracted two clocks after a group's take, and a flag for each of one to four
hits of room is registered from it a clock later. Groups are taken at least three clocks
apart, so the addition never falls in the same clock as the subtraction of the group before
it, and the flags are current for every group. The flags are set at the addition, because
the count is then at least ``RAW_BUDGET``.

Rate and back-pressure
~~~~~~~~~~~~~~~~~~~~~~

Groups enter a ``credit_rx`` queue of ``G_QUEUE`` entries. A group is taken from the queue
into the pipeline, and its credit returns to the engine, when the registered ``ready`` is
set. ``ready`` is set when three clocks have passed since the last group and the groups in
the pipeline plus the queued results leave at least two of the 16 result entries free. A
group passes the pipeline in 18 clocks, the last of them for the bucket, from the clock in
which it is taken to the clock in which its record is queued, so at most six groups are in the pipeline. Because each
group queues at most one record, and ``ready`` counts every group taken but not yet
queued, the groups in the pipeline plus the queued records never exceed 15 and the result
queue never overflows. Only records with a hit or a boundary are queued.

The slack of the three boundaries is derived below. A credit stream has a round trip of
six clocks: an entry sent in clock 0 is on the wire in clock 1, in the sink's input
register in clock 2 and can be taken from its queue in clock 3, and the credit of a take
in clock 3 is registered at the sink in clock 4, at the source in clock 5 and can be spent
in clock 6.

.. list-table:: Boundaries of the search units
   :header-rows: 1

   * - Stream
     - Source, sink
     - Credits
     - Slack
   * - groups (``g_*``)
     - engine ``credit_tx``, ``boxcar_snr`` queue
     - 16
     - The engine decides to issue a group L clocks before the group reaches its output
       register (L = 19). A credit spent at a decision in clock c returns to the engine's
       count in clock c + L + 6 and to its room register a clock later, and the next issue
       slot that can use it is c + L + 8. At one group every three clocks that loop holds
       (L + 8) / 3 groups, 9 for L = 19, and the engine keeps one credit unused, so 10
       credits sustain the rate. 16 credits sustain it for L up to 37.
   * - results (``raw_*``)
     - ``boxcar_snr`` result queue and ``credit_tx``, ``sifter`` queue
     - 8
     - The sifter takes at most one record in three clocks (a record with a hit takes at
       least ten), so two credits cover the round trip of six clocks and the other six
       absorb bursts of records.
   * - released candidates (``cand_*``)
     - ``sifter`` ``credit_tx``, cutout reader queue
     - 16
     - Two releases are at least five clocks apart, so two credits cover the round trip.
       16 credits take the release of a whole table at once while the cutout reader
       keeps up. A release that finds no credit is dropped (section "Sifter").

A busy sifter holds the engine back without loss: its queue fills and returns no credits,
the result queue then fills until ``ready`` stays low, the group queue fills with the groups
that the engine had already issued, and the engine holds with no credit left. No stage
sends without a credit or a free entry, so no entry is lost or repeated, and every stage
resumes as credits return. The hold is bounded, because the sifter never waits for the
cutout reader and sifts no more raw candidates than the bucket admits. The lag that this
allows behind the ring writer is derived in *Search backend specification*, section
"Sifter budget".

Sifter
------

.. list-table:: Ports of ``sifter``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``raw_*``
     - in, ``raw_credit`` out
     -
     - result records of ``boxcar_snr``, one credit back per record done
   * - ``gap``
     - in
     - 8
     - trial gap register G, taken at each block start
   * - ``time_invalid``
     - in
     - 1
     - copied to flag bit 1 of each released candidate
   * - ``engine_t0``
     - in
     - 32
     - ``next_t0`` of the engine, to see that the next block is out of step
   * - ``deg_valid``, ``deg_j``, ``deg_flag``
     - in
     - 1, 32, 1
     - one report per normalized sample: its index j and whether it is degraded
   * - ``cand_*``
     - out, ``cand_credit`` in
     -
     - released-candidate stream of *Unit interfaces*, one candidate in each clock with
       ``cand_valid``
   * - ``dropped``
     - out
     - 32
     - raw candidates dropped on a full table and released candidates dropped for want of
       a credit, since reset

.. list-table:: Parameters of ``sifter``
   :header-rows: 1

   * - Parameter
     - Default
     - Content
   * - ``RAW_QUEUE``
     - 8
     - depth of the result queue, equal to ``RAW_CREDITS`` of ``boxcar_snr``
   * - ``CAND_CREDITS``
     - 16
     - credits for the candidate stream, equal to the cutout reader's queue depth

``gap``, ``time_invalid``, ``engine_t0`` and the degraded reports enter a register before use. A record
stays at the head of the result queue until the sifter is done with it, and its credit
returns then.

Table and candidate processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds ``NCLUSTER`` rows of 208 bits in distributed RAM (trial range, time range,
best member with its sweep start, member count) and a used bit per row in registers, so
that a reset empties it at once. A raw candidate is compared with every used row, one
row per clock in index order, in a four-step pipeline (pick, read, trial distance and time
differences, join test). Only the fields that the test needs pass along the pipeline.
The scan notes the first row that joins and the row with the lowest best S/N. The joined
row is then read into the row register, compared with the candidate in the next clock,
and written back or replaced in the clock after. A candidate takes 11 + u clocks with u
used rows, at most 27.

At the end of a trial the sifter waits for the degraded-run table to settle, then reads
each used row in index order into the same row register. A row that meets both release
conditions is freed, and at the end of a block so is a row whose best member lies before the
block's t0. It is copied with its flags into the output register of the
candidate stream when a credit is left, and otherwise it is dropped and counted in
``dropped``. The decision never waits, so the table and every later decision are the same
whatever the state of the output. This takes five clocks per used row. A record
without hits or boundary costs nothing, and one with only a boundary costs three clocks
plus its release pass. A full-size trial lasts 480 clocks, so with a full table the
engine is held back only when a trial yields more than about 14 candidates.

Between blocks, once the block end has been sifted, the sifter compares ``engine_t0`` with
t0 + TBLOCK of the last block. When the engine has moved its next t0 past it, every used
row is released in one more pass of the same kind, before the next block's first record is
taken. The engine moves t0 before it fills the windows of that block, at least 4,096 clocks
before the block's first record can reach the sifter, and a simulation check stops the run
if a block out of step ever starts with rows left.

Degraded runs
~~~~~~~~~~~~~

The degraded flag compares the best member's sweep with the last four runs of degraded
samples as they stand when the block's last sample t0 + TBLOCK − 1 (the horizon) has been
written. Reports beyond the horizon arrive while the block is still sifted and could
otherwise merge older runs early. A run that starts after the horizon therefore waits in
a 16-entry queue and enters the live table of four runs when a later block moves the
horizon past its start. Applying the waiting runs one by one gives the same table as
applying them as they came. The table handles one report or one waiting run every five
clocks.

Resets and fanout
~~~~~~~~~~~~~~~~~

Each unit resets from three local copies of its ``rst`` input (``reset_copy``, two
registers each, kept through synthesis): in ``boxcar_snr`` one for the group queue and
its ``ready``, one for the stage valids and the context queues, and one for the scoring
valids, the result queue and the result ``credit_tx``, and in ``sifter`` one for the
table state, one for the degraded-run table and one for the two stream ends. The units
therefore leave reset two clocks after their copy in ``frb_top``. Only control state is
reset: queue pointers and levels, credit counts, stage valids, the state machines, the
used bits, the bucket count and its room flags, both ``dropped`` counters, the
run table's counts and pointers and the report valid. Sums,
boxes, products, keys, the block settings, the cluster rows and the queue contents are
not, because no group is scored before the first group of a block and no row or entry is
read before it is written.

Both ends of a credit stream must leave reset together. An entry sent in the first clock
after the source leaves reset is taken into the sink's input register at the end of the
next clock, so the sink may leave reset at most one clock after the source. The engine and
the cutout reader must therefore take their stream ends through the same depth of reset
copies, a ``frb_top`` copy and a local ``reset_copy``, so that every end leaves reset on the
same edge. The engine also issues no group until a whole block has been written after the
reset, many clocks later.

A control net with more than about 64 loads is driven from kept copies (``pipe_copy``).
In ``boxcar_snr`` these are the stage valids v0 to v3, the block-start load of the
settings, the K_w load and the multiplier slot. Each copy enables or selects one lane
pair or one width. In ``sifter`` they are the load of the row register (four copies of a
flag set on the way into LOAD and RELEASE_CHECK), the joined-row and best-member selects
(formed in COMPARE, read in DECIDE), and in the degraded-run table the drain select and
one set of write enables per run, planned in PLAN and applied in APPLY.

Decisions
---------

The contract leaves the points below open. They are settled as follows.

* A report must come before the ring writer reports its sample as written, and reports
  must be at least five clocks apart. A tap of the normalizer output at channel 0 meets
  both, also with the input register of the sifter, because the ring reports a sample
  written only after its other 255 channels.
* If more than 16 runs wait beyond the horizon, a new run is joined to the newest waiting
  run. This only widens an interval, so it can add a degraded flag but never remove one.
  The model does not do this, and it needs more than 16 degraded runs within one block of
  processing.
* ``time_invalid`` is an input of the sifter and sets flag bit 1 at release. The other
  flag bits are left to the packetizer.
* The settings and G take effect at the first group of a block, from the register that
  they enter one clock earlier. G has 8 bits.
* A block starts at the group with ``g_first`` set and ``g_d`` = 0.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``lint-fft``, ``lint-search``
     - Verilator ``--lint-only -Wall`` of each top in the full and the reduced
       configuration, every warning fatal
   * - ``fft-unit``
     - the unit testbench of ``fft_real512`` against the model, bit for bit, with resets
       in mid-frame
   * - ``search-dev``
     - ``tb/search_dev``: ``boxcar_snr`` and ``sifter`` in the reduced configuration
       against ``find_candidates``, ``Sifter`` and the degraded runs of ``Ring`` from the
       model, comparing every raw candidate, every released candidate with its flags, and
       the drop count

The ``search-dev`` testbench drives bursts swept over nearby trials in noise of one
sigma, thresholds of 3, 5, 6 and 8 sigma, scaled K_w, saturated sums, a valid-from index
inside the sweeps, and degraded runs that first stay apart and later merge, with reports
sent ahead of the sifter. A ``credit_tx`` with 16 credits stands for the engine and a
16-entry ``credit_rx`` for the cutout reader, each reset through its own ``reset_copy``.
Its runs cover groups offered in every clock, every three clocks and with random gaps,
random ready at the candidate queue, a start near the 32-bit wrap of the time index, G of
0, 1 and 8 (table full, replacement and drops), ``time_invalid`` and a reset in mid-block
followed by a group in the first clock in which the source takes one. Several blocks sift
more raw candidates than ``RAW_BUDGET``. In the bucket run a cluster in block 2 spends a
full bucket and the block after it is cut to ``RAW_BUDGET``. Another run keeps the cutout
reader's queue from draining until the last group, so that releases find no credit. The
testbench follows each release decision of the sifter and skips the model's candidate for
a lost one, and expects ``dropped`` of both units to add up to the model's count plus the
lost releases. A model with another ``RAW_BUDGET`` or another ``RAW_BURST`` must fail.

The cluster run offers a group every three clocks, noise only, threshold 8 and nominal
K_w in every block, and a burst of 12 samples at 4 sigma per sample in every trial of the
first block. The burst forms 950 raw candidates, of which the first block's bucket admits
768 into one cluster, the sifter holds the boxcar unit back, and the run must see the group credits run out while every raw and released
candidate still equals the model's. The same run without the burst must fail that check.
A last run changes one trial sum on the RTL side only and must fail. In every simulation
the sifter stops with an error when its record copy differs from the queue head in any
state but IDLE, and each ``credit_rx`` when an entry arrives at a full queue. The blocks of
this testbench follow each other in step, and ``engine_t0`` is the t0 of the last group taken,
so the release of the rows left before a block out of step is not run here. ``top-carry``
runs it behind the real engine (*Top-level testbench*).

Not run here: the search units behind the real engine, a full-size block in simulation,
a four-state simulation, and a case with more than 16 waiting runs.

Resources and timing
--------------------

Each FFT takes 8 block RAMs and 23 multipliers, ``boxcar_snr`` 10 multipliers and the
sifter none. Each unit is placed alone in the full configuration, the FFT by
``flow/ooc_fft.sh`` against 143 MHz (a third above 107.14 MHz) and the search units by
``flow/ooc_search.sh`` against 167 MHz. Their figures are in the run records *Channelizer
multipliers, power pairing and resets* (FFT), *Search units behind credit boundaries,
placed alone* and *Timing closure of the search units placed alone*.
