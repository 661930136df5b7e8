De-dispersion engine
====================

``dedisp_engine`` in ``rtl/dedisp`` forms the trial sums of *Search backend specification*,
section "De-dispersion". It reads each ring word once per block into 86 staging EBRs, steps
the delay of every channel once per trial, and sums one channel of every EBR per clock in
four adder trees, one per time offset. Three clocks make a group of four sums, so a trial
of 160 groups takes 483 clocks. Everything runs on ``sys`` at 125 MHz.

Ports
-----

The SRAM client port, the ring status and the trial-sum stream are those of *Unit
interfaces*. The engine is client 1 of both controllers and only reads. The parameter
``CREDITS`` (16) is the depth of the boxcar unit's queue for the trial-sum stream, and
``frb_top`` sets both ends from its ``G_QUEUE``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     - ``sys`` clock, synchronous reset
   * - ``enable``
     - in
     - 1
     - search enable, sampled when a block is ready
   * - ``top_*``
     - both
     - as the client port
     - client port 1 of the top controller (even channels)
   * - ``bot_*``
     - both
     - as the client port
     - client port 1 of the bottom controller (odd channels)
   * - ``ring_written``, ``ring_any``, ``valid_from``
     - in
     - 32, 1, 32
     - ring status
   * - ``g_*``
     - both
     - as the trial-sum stream
     - trial sums from the engine's output registers, with ``g_credit`` as the only input
   * - ``block_start``
     - out
     - 1
     - registered pulse with the first group of every block, for the block settings of the
       register file
   * - ``next_t0``
     - out
     - 32
     - t0 of the block being run, and between blocks of the block that is waited for
   * - ``parity_count``
     - out
     - 32
     - bytes received with bad parity
   * - ``stall_count``
     - out
     - 32
     - cycles spent waiting for the loader (refill and trial boundaries)
   * - ``hold_count``
     - out
     - 32
     - cycles a step that makes a group waited for a credit

``we``, ``wdata`` and ``be`` are tied to zero. ``req`` stays high until ``gnt`` and is never
withdrawn. Read data may return after any latency, in request order, and at most 16 reads
are in flight per device. The counters wrap and clear on reset.

Every output of the engine is a register. The ring status enters plain registers, and
``g_credit`` enters the engine's credit register and that of its ``credit_tx``. ``gnt`` and
the read data come from registers of the controller's client port, which is placed next to
the loader, and ``gnt`` is the only input that a loader uses in the cycle it arrives.

The delay table is read at elaboration from the parameter ``DELAY_TABLE``, by default
``gen/tables/delay_table.hex`` relative to the working directory of the tool.

Staging layout
--------------

Staging EBR ``e`` (0 to 85) belongs to one ``dedisp_stage`` and holds three channels. EBRs
0 to 42 hold the even channels and are written from the top device. EBRs 43 to 85 hold the
odd channels and are written from the bottom device. With ``l = e mod 43`` the channel in
phase ``p`` is ``k = 2 (3l + p) + (e ≥ 43)``. Phase 2 of EBRs 42 and 85 would be channel 256
or 257, so it is never written and its funnel output is forced to zero.

.. list-table:: Address map of one staging EBR (512 × 36)
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 169
     - phase 0, circular buffer of 170 ring words
   * - 170 to 339
     - phase 1
   * - 340 to 509
     - phase 2
   * - 510, 511
     - unused

Within a block, ring words are numbered from the first word of the block's windows, so word
``u`` holds samples ``t0 − 64 + 4u`` to ``t0 − 61 + 4u``. Word ``u`` of a channel is kept in
slot ``u mod 170`` of its region, taking the non-negative remainder (word −1 is in slot 169).
Each stage keeps the EBR address of the next word of each phase, and after the last word of a
region (address 169, 339 or 509) it steps back by 169 instead of forward by one. A flag that
marks the last word travels with the address and is set one word ahead, so the compare is
never in series with the adder. Only 32 of the 36 bits are used. The EBR is instantiated
directly with its output register enabled, because inferred EBRs leave it off and their data
then leaves the EBR about 4.2 ns after the clock. The simulation model in ``dedisp_buffer`` is
used without ``SYNTHESIS``.

Windows and the funnel
----------------------

For trial ``d`` and channel ``k`` let ``δ = δ_k(d)``, ``c = ⌊δ/4⌋ + 1`` and
``h = 3 − (δ mod 4)``. The trial needs samples ``t0 − 64 − δ`` to ``t0 + 575 − δ``. The engine
reads 161 words per channel in every trial, word ``j − c`` in step ``j`` (0 to 160), so it
reads words ``−c`` to ``160 − c``. Sample ``t0 − 64 − δ`` is byte ``h + 1`` of word ``−c``,
which is byte 0 of word ``1 − c`` when δ is a multiple of four.

Each step reads the three channels of an EBR in phases 0, 1 and 2, one per clock. The funnel
of each EBR forms a 7-byte pair from bytes 1 to 3 of the word of the same channel read three
clocks earlier, followed by the four bytes of the word just read, and takes bytes ``h`` to
``h + 3`` of the pair. Byte 0 of the older word is never taken, so only bytes 1 to 3 are
kept. They are held in a 4 × 24 LUT RAM indexed by the phase, which is read and written in
the same clock. The funnel shifts by two bytes and then by one, two rows of 2:1 multiplexers
in one clock. Step 0 only primes the funnel, and step ``j`` gives group ``j − 1``, which holds
the sums for ``t = t0 − 64 + 4(j − 1)`` to ``t0 − 61 + 4(j − 1)``.

When δ is a multiple of four, word ``−c`` lies one word below the window and may not be in
the buffer. Only step 0 reads it, and with ``h = 3`` its bytes are never taken.

Trees and accumulator
---------------------

Tree ``i`` adds byte ``i`` of the 86 funnel outputs in seven registered levels. An
accumulator adds the three phases of a step, and the finished group, 16 bits per sum, is
registered once and then loaded with its tags into the output registers, while the
``credit_tx`` of the stream sets ``g_valid`` and counts the credit. The largest sum is
256 × 255 = 65,280, so no sum saturates. The tags of a group (t, d, ``g_dmax``, t0 and the
three markers) are written into a 16-entry LUT RAM when the step is issued and read when
the group is finished. At most seven groups lie between the two, one every three clocks
over 18 clocks.

.. list-table:: Pipeline from the issue register
   :header-rows: 1

   * - Clock
     - Register
   * - 1
     - quarter fanout (one register for every quarter of the stages)
   * - 2
     - group fanout (one register for every five or six stages)
   * - 3
     - local copy of the controls in the stage
   * - 4
     - EBR address, taken from the running address of the phase
   * - 5, 6
     - EBR array and output register
   * - 7
     - funnel output
   * - 8 to 14
     - tree levels
   * - 15
     - accumulator
   * - 16
     - finished group
   * - 17
     - output registers and ``g_valid``

Trial-sum credits
-----------------

The g stream is a credit stream of ``CREDITS`` entries. The boxcar unit holds a
``credit_rx`` of that depth and returns one registered credit for every group it takes
from it. The engine registers each credit once and keeps the number of groups it has
reserved and not yet had credited back. A step that makes a group (steps 1 to 160) is
issued only while that number is below ``CREDITS``, and its issue reserves a credit. The
room flag is formed from the count of the clock before, which is safe because a step is
decided in phase 0 and no credit is reserved in the clock before phase 0. The three phases
of a step are always issued on consecutive clocks, so a lack of credits only inserts gaps
between steps. Because every group in the pipeline holds a reserved credit, the
``credit_tx`` at the output always has a credit when a group arrives. Simulation stops with
an error if it ever does not.

The engine decides on a group 19 clocks before the group reaches its output register.
With the decision for phase 0 of a step in clock c, the credit comes back as follows.

.. list-table:: Round trip of one credit, boxcar unit taking every group at once
   :header-rows: 1

   * - Clock
     - Event
   * - c
     - phase 0 issued, credit reserved
   * - c + 3
     - phase 2 in the issue register
   * - c + 18
     - finished group, after the 14 clocks of fanout, stage, trees and accumulator
   * - c + 19
     - ``g_valid`` (L = 19)
   * - c + 20, c + 21
     - boxcar input register, queue entry taken
   * - c + 22
     - ``g_credit``
   * - c + 23 to c + 25
     - engine credit register, reservation count, room flag

A credit is therefore reused 25 clocks after it was reserved. A step comes every three
clocks, so a full rate of one group every three clocks needs ⌈25 / 3⌉ = 9 credits. The 16
credits leave 7 groups of slack, so the boxcar unit can hold any group up to 21 clocks
before taking it without slowing the engine. The boxcar unit's own rule for returning
credits is given in its section.

Both ends of the stream are cleared by reset. The engine's credit source leaves reset two
clocks after ``rst`` (see Resets). The engine sends its first group only after the refill
of its first block, thousands of clocks after the reset, so a difference of a few clocks
between the reset copies of the two units cannot lose a group or a credit.

Control fanout
--------------

The stages sit on every EBR row of the die, so no control or write net goes from the
sequencer, the stepper or a loader to them in one clock. Each net passes a register per
quarter of the stages and then a register per group of five or six stages (16 groups, the
group ``l`` of a half holding its stages from ``⌈43 l / 8⌉`` up to the first of group
``l + 1``). The copies are separate modules that synthesis keeps whole
(``keep_hierarchy``), because it otherwise merges identical registers into one that drives
the whole die. The stages are kept whole for the same reason and take their own copy of the
controls.

.. list-table:: Nets through the fanout
   :header-rows: 1

   * - Net
     - Bits
     - Source
     - Clocks to the stage
   * - issue, load, phase
     - 4
     - sequencer
     - 3 to the local copy
   * - chain move (stepper shift or load)
     - 1
     - stepper and sequencer
     - 3 to the local copy
   * - chain entry
     - 12
     - stepper
     - 3 to stage 85, through three plain registers
   * - write valid and EBR index
     - 7
     - loader of the half
     - 2 to the group, which decodes the write enables of its own stages
   * - write address and data
     - 41
     - loader of the half
     - 2 to the EBR

Three nets of the central control have more loads than one register should drive, and
each is driven by kept copies instead: the engine reset (eight copies, see Resets), the phase-0
flag of the accumulator (one copy for each of the four sums), and the load of the output
registers (four copies of 32 to 50 enables, because the 161 enables of one ``credit_tx``
limited one seed). After synthesis no other net of the engine has more than 64 loads.

A write reaches its EBR three clocks after the loader's output register, and a read address
four clocks after the issue register. The last write of a stepping pass lands five clocks
before the first read of the next trial. The unit testbench still passes with four more
clocks on the write path and fails with five.

Delay stepping
--------------

``dedisp_stepper`` keeps, for each chain position ``n = 3e + p``, the delay δ (15 bits) and
the fraction of ``d · R_k + 2^19`` below 2^20 (20 bits) in one EBR, and reads ``R_k`` from a
second EBR loaded with the delay table. One pass visits ``n`` = 0 to 257, one per clock. It
adds ``R_k`` to the fraction, adds the carry to δ, and reduces ``c`` modulo 170 by six
conditional subtractions of 170 · 2^s (s = 5 down to 0), which covers ``c`` below 10,880.
Each position then sends the EBR address of word ``−c`` (the region start plus the slot),
``h`` and the last-word flag into a 258-stage chain that runs from EBR 85 down to EBR 0
through the three phase registers of every stage. When the pass ends the chain holds the
start of every window for the next trial. In step 0 every stage takes each phase's entry from
the head of its chain and moves the chain on by one, so it needs no multiplexer by phase.
The chain is left holding nothing of use, which is safe because a trial starts only after
its pass has ended and the next pass, which rewrites all 258 entries, starts after step 0.

The pass for trial ``d + 1`` starts in step 0 of trial ``d``. It has ended about 274 clocks
after the start of the trial, about 209 clocks before trial ``d`` ends. The first pass of a
block sets δ = 0 and the fraction to 2^19 for every channel, which gives the windows of trial
0. ``g_dmax`` is δ of channel 255, taken from the pass that prepared the trial.

Loader
------

Each device has its own ``dedisp_loader`` with a 32-entry request queue in LUT RAM, a read
pacer, a queue of destinations for the reads in flight and a write bus to its 43 EBRs, which
carries the EBR index, address and data. Both loaders are fed by the refill at the start of a
block and by the stepping passes. The refill pushes a word into both queues only while both
have space, counting the push in flight.

A stepping pass pauses while either loader holds 14 or more requests. The loader registers
that flag from its count and the engine registers it once more, so the pass sees the count
of two clocks before. A position that the pass visits in clock c is counted in the queue
14 clocks later, after the 12 clocks of the stepper pipeline and the loader's push
register. When a visit in clock c is allowed, the count of clock c − 2 was at most 13, and
at most 16 visits (clocks c − 15 to c) are not yet in it, so the queue holds at most 29 of
its 32 entries. The refill and the passes never overlap, because the first pass of a block
fetches nothing. At full size the pass for trial 1 queues 75 words on
one device and may pause, and every later pass queues at most 34 per device. A trial starts
only with both queues empty.

At the start of a block the refill queues words 0 to 159 of every channel, 20,480 reads per
device. Word 160 holds samples from ``t0 + 576`` on, which may not be written yet, and is
never read.

The lowest word that trial ``d`` uses is ``−b`` with ``b = ⌈δ/4⌉``. During a pass, a channel
whose ``b`` grows (δ steps up from a multiple of four) queues its new bottom word ``−b``,
which is then word ``−c``. A channel fetches at most one word per trial and at most one per
four trials, and each ring word is fetched once per block.

.. list-table:: Reads per full-size block, counted from the delay table
   :header-rows: 1

   * - Reads
     - Value
   * - refill
     - 40,960 (160 words × 256 channels)
   * - window growth
     - 646,093
   * - total
     - 687,053 (2.75 MB)
   * - largest pass on one device
     - 75 (the pass for trial 1), at most 34 in every later pass

The pacer keeps a credit between 0 and 9. Every cycle adds 7 up to the cap of 9, a grant
takes 10, and a request is raised only when the credit of the next cycle will be at least 3.
Over any ``W`` cycles the grants ``n`` satisfy ``10n ≤ 9 + 7W``, so a window of 1,000 cycles
holds at most 700 grants, and the steady rate is exactly 7 grants in 10 cycles. At that rate
the refill takes 29,257 cycles.

Why a window never runs past its buffer
---------------------------------------

At the start of trial ``d`` a channel's buffer holds words ``−b`` to ``min(159, 169 − b)``,
because every new bottom word overwrites the word 170 above it. Trial ``d`` reads up to word
``160 − c``, and ``c`` is ``b`` or ``b + 1``. When the pass queues word ``−(b + 1)`` for trial
``d + 1``, its slot held word ``169 − b``, which lies 9 words above the top of the window of
trial ``d``. The write is therefore harmless at any time during trial ``d``. The slack is the
170 slots less the 161 words that one trial reads.

A window moves down by at most one word per trial, so only the word at the new bottom can be
missing when a trial starts. The trial boundary waits until the stepping pass has ended and
both loaders are idle (queue empty, no read in flight, last write done), so that word is
always in place.

Block start and stalls
----------------------

After reset the engine waits for ``ring_any`` and takes ``t0`` as ``valid_from`` rounded up
to a multiple of 4. While it waits for a block, ``t0`` is raised to the rounded
``valid_from`` whenever that is later, and the block starts when ``ring_written`` has reached
``t0 + TBLOCK − 1``. After a block ``t0`` advances by ``TBLOCK``. Index comparisons take the
difference modulo 2^32 as a signed number. The ring status enters plain registers at the
boundary, and the comparisons are registered after them, so both see the ring status of
three clocks before. ``valid_from`` is compared first, so a jump of the ring indices never
starts a block behind ``valid_from``.

The engine stalls in three cases:

#. At the start of every block, for the refill (derived in *Search backend specification*,
   section "Engine duty").
#. At a trial boundary, until the stepping pass has ended and both loaders are idle. At full
   size the pass ends about 209 clocks early and the loader has finished by then, so the
   wait is empty. In the reduced configuration a trial is 33 steps (99 clocks) and
   the pass is longer, so every reduced trial takes about 274 clocks.
#. Before a step that makes a group, while all ``CREDITS`` credits are reserved.

Cases 1 and 2 count in ``stall_count`` and case 3 in ``hold_count``.

The following behaviour is not set by the specification and was chosen here:

* When ``enable`` is low and a block becomes ready, the block is skipped and ``t0`` advances
  by ``TBLOCK``, so the search resumes on live data and on the same block grid. A block that
  has started always completes.
* In the reduced configuration the ring address ``{k >> 1, word}`` is 15 bits and the upper
  bits of ``addr`` are zero.
* A reset abandons the block in progress. The next block starts from ``valid_from`` as after
  power-up.
* The engine does not check that a window is still in the ring. It keeps pace with the ring
  writer only while the boxcar unit returns credits fast enough to finish a block within
  the time of one block.

Resets
------

``rst`` is the engine's copy of the ``sys`` reset. Inside the engine it drives eight
``reset_copy`` instances, one each for the sequencer, the stall and hold counters, the
parity counter, the stepper, each loader, the control line beside the trees and the
output stage. Each copy is set at once and released two clocks after ``rst``, so every
control register of the engine leaves reset on the same edge. No copy drives more than 64
flip-flops, and each drives one part of the engine only, because a copy shared by the
control line and the output stage crossed 64 rows on one seed. The copies are kept whole in
synthesis, like the fanout registers.

Only control state is reset: the sequencer state and its issue, refill and settle flags,
the reservation count, the credit source, the valid bits of the control line, the stepper's
valid bits, the pointers, counts, pacer and request of each loader, and the three status
counters. The refill counters are cleared whenever the engine is not refilling, and the
step and trial counters are loaded when a block starts. Sums, tree stages,
funnel bytes, the older words, EBR outputs, tags, delays and addresses have no reset. The
stages, the group and quarter fanout registers and the chain have no reset either. Their
controls come from reset registers, so they carry no issue, load or write three clocks into
the reset.

Resources and timing
--------------------

``make ooc-dedisp`` places the engine alone in the full configuration against 167 MHz and
passes when seed 1 and one of seeds 2 and 3 meet it. The figures below are from the run
record *Engine area, credits, local resets and timing alone*, which also gives the
frequencies and limiting paths of each seed and the cells and flip-flops of each module.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Share of the LFE5U-85F
   * - LUT4 (synthesis)
     - 8,481
     - 
   * - CCU2C (synthesis)
     - 2,602
     - 
   * - logic cells after packing (TRELLIS_COMB)
     - 19,125
     - 23 %
   * - flip-flops
     - 17,855
     - 21 %
   * - DP16KD
     - 88 (86 staging, delay table, delay state)
     - 42 %
   * - TRELLIS_DPR16X4
     - 585 (older words of the stages 516, request queues 36, read destinations 8, tags 25)
     - 

Each of the 86 stages takes 136 cells. The funnel takes 72 of them (40 for the two-byte
shift and 32 for the one-byte shift, against 80 when it is written as one indexed
part-select), and one more forces the unused phase to zero. The older words take six
DPR16X4 (36 cells) and the running address with its wrap the remaining 27. The four trees
take 3,616 cells, one CCU2C for every two bits of every adder. The funnels, older words and trees together come to about 13,400
cells and by themselves exceed the 12,000 LUTs that the requirements estimate for this
unit, so the estimate is not met. A layout that placed the four samples of a staging word
160 samples apart would need no funnel and no older words, but four times the window reads
and a buffer that reorders the sums of a trial, and it was not built.

A stage keeps its older words in LUT RAM. A three-word shift register of 24 bits in their
place would save about 34 logic cells and add 72 flip-flops per stage (run record *Engine
control fanout and stage arithmetic*). A stage already has more flip-flops (133) than logic
cells outside its LUT RAM (100), so the shift register would take about 27 more slices per
stage, and the LUT RAM is kept. One stage has the following registers.

.. list-table:: Flip-flops of one stage
   :header-rows: 1

   * - Register
     - Flip-flops
   * - local copies of issue, load, phase and move
     - 5
   * - chain entries, three of ``{address, h, last}``
     - 36
   * - running addresses, three of ``{address, h, last}``
     - 36
   * - EBR address with its offset, phase and valid
     - 14
   * - offset, phase and valid over the EBR latency
     - 10
   * - funnel output
     - 32
   * - total
     - 133

The limiting paths lie in the sequencer, whose control reaches every corner of the die, so
the same netlist varies by about 10 MHz between seeds. The delay state EBR of the stepper
is read without its output register, which sets a ceiling near 195 MHz. Paths to and from
the ports are not timed out of context.

Verification
------------

``lint-dedisp`` (CI) runs Verilator ``--lint-only -Wall`` on the engine in both
configurations. The unit testbench ``engine-unit`` checks every sum of the reduced
configuration against the model, with random grant delays, read latencies and a model of
the boxcar unit's credit queue that takes groups at a set rate. It fails when a group
arrives at a full queue.

``dedisp-hold`` (CI) runs the unit testbench twice. In the first case the queue is emptied
one cycle in ten, so that the credits run out inside a trial and steps are held apart. The
``engine-unit`` runs never hold a step inside a trial. In the second case every read is
granted 20 cycles after its request, so that the loader queues fill and the stepping passes
pause. The faults that each case was seen to catch are in the run record *Engine area,
credits, local resets and timing alone*.

``make dedisp-full-run`` runs one full-size block from ``t0`` = 32,700, so that the block
crosses the end of the ring, and compares all 2,917,440 groups with the model. It also fails
unless the first groups of trials 1 and ``NTRIAL − 1`` are 483 clocks a trial apart, within
16 clocks. The credit queue is emptied with a probability of seven in eight in each
cycle. Its results are in the run record *Engine area, credits, local resets and timing
alone*.

``make dedisp-xcheck-run`` is a four-state run under Icarus in the reduced configuration. It
fails on any unknown control output after reset and on any unknown sum while ``g_valid`` is
high. A ``credit_rx`` of depth 16, emptied four cycles in five, returns the credits.

The output register of the staging EBRs is configured from the Yosys mapping of a 512 × 36
EBR with ``REGMODE`` set to ``OUTREG``. Simulation uses the behavioural model, so that
configuration has not been checked against a vendor model or on hardware.
