Channelizer front end and normalization
========================================

The front end joins the two capture FIFOs into one word stream, filters each
polarization with a polyphase FIR, integrates the power of the FFT output and hands
the integrated spectra to the sys domain, where they are normalized to 8 bits. The
units are ``chan_join``, ``pfb_coeffs`` and ``pfb_fir`` (two instances) and
``power_integrate`` in ``rtl/chan``, and ``normalize`` in ``rtl/sys``. Their arithmetic
is that of *Search backend specification* (sections "Sample counting and time",
"Channelizer clock and polarization joining", "Polyphase filterbank", "Power and
integration" and "Normalization"), and their streams are those of *Unit interfaces*.
Every reset is active high, asserted asynchronously and released on the unit's clock.

Polarization joining
--------------------

``chan_join`` reads both capture FIFOs and forms the joined stream. In every cycle it
decides which polarizations take part in the next word: a present polarization stays
unless it is lost, and an absent one joins when it is ready. A word is taken (the word
strobe) when at least one polarization takes part and the FIFO of every one that takes
part holds a word. The sample count ``word_n`` advances by three per word. It starts at 0
when the device is configured and has no reset, so it keeps its value through a chan reset
and never rewinds.

The two captures are placed at opposite edges of the die, next to their pins, and the time
base and the coefficient table are units of their own. Every input of ``chan_join`` therefore
enters a register of its own and every output leaves one. The read enable of a strobe in
cycle t leaves in cycle t + 1, the capture executes the read at the end of cycle t + 2, its
data and taken flag leave the capture in cycle t + 3 and enter the join in cycle t + 4, and
``word_valid`` follows in cycle t + 5.

The level that enters the join lags the capture's level register by a cycle, and a read
enable reaches that register two cycles after it is set, so the level seen in cycle t lacks
the reads of cycles t − 3 to t. The join counts the words held as the level seen less those
reads, never below zero, and every FIFO test below is made on the words held. Three of the
four reads are taken off in the cycle before the decision, where the level is compared with
each threshold and with the threshold plus one, and the read enable of the decision cycle
picks one of the two results. The level used in cycle t is thus that of cycle t − 3 at the
capture's level register, two cycles older than before the registered read side, and each
FIFO holds about two words more in steady state. Writes show up late as well, so the figure
can only be too low. A read is issued only when at least one word is held, so no read meets
an empty FIFO unless the FIFO was reset after the level was seen.

.. list-table:: Joining rules
   :header-rows: 1

   * - Event
     - Condition
   * - loss
     - present, and either ``aligned`` is low or no own word is held while the other
       FIFO holds at least 8 words
   * - drain
     - absent and not yet flushed: a word is read and dropped whenever one is held
   * - flushed
     - absent, aligned and no word held, cleared while ``aligned`` or ``enable`` is low
   * - rejoin
     - ``enable`` high, absent, flushed, aligned and at least 4 words held, at a strobe
   * - gap word
     - the cycle after the last present polarization is lost, or after a jump

The 8-word test uses the words held in the other FIFO whether or not the other
polarization is present, so a polarization that is ready to rejoin can take over from a stalled one.
``enable`` must be driven by ``ready`` of ``pfb_coeffs``. While it is low no
polarization joins and nothing is drained, and a flush done before it rose does not
count, because the FIFO may have overflowed while it waited.

A rejoined polarization keeps a few words more in its FIFO than the other one. The level
that the join sees lags the writes by three or four cycles in both captures, and while both
polarizations are present they are read by the same strobes, so the difference of the words
held moves only with the write phases of the two captures. The difference comes off the
margin of the 8-word loss test, and the figures seen in the rate runs are in the run record
*Front-end units placed alone*.

``count_adjust`` and ``count_jump`` are registered on entry. No word is taken in the cycle in
which the registered ``count_adjust`` is high, and ``count_jump`` is added to the count after
the words taken before it have left. A jump with bit 63 set would
move the count back and is ignored. The time base issues a jump only after the count has
stood still for at least 64 cycles, so a real jump is always forward. The count advances
as a word leaves, and a word cut short by a chan reset has already advanced it, so the
count can step by 6 across a chan reset.

Late loss
~~~~~~~~~

A capture whose FIFO is reset refuses the reads that are already on their way, and the
join sees ``aligned`` fall two cycles late. A polarization's part of a word is therefore kept
only if its read was taken (``rd_taken``) and ``aligned`` of its capture stayed high from the
cycle of the level that the decision used to the cycle of the read, five cycles in all.
Otherwise that polarization is absent in the word, with zero data. A word that loses its
last polarization in this way is dropped and takes no count. At most the four words in
flight are affected, and the loss is declared in the next decision, so the stream is the
same as if the loss had been seen at once. ``join_valid`` and the join counters count only a
rejoin whose first word is kept.

.. list-table:: Ports of ``chan_join`` beyond *Unit interfaces*
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``enable``
     - in
     - 1
     - joining allowed, from ``pfb_coeffs`` ``ready``
   * - ``a_rd_taken``, ``b_rd_taken``
     - in
     - 1
     - the read of three cycles before was taken, with its word on ``*_rd_data``
   * - ``count_adjust``, ``count_jump``
     - in
     - 1, 64
     - from ``timebase``, add ``count_jump`` to the count in this cycle
   * - ``status_present``
     - out
     - 2
     - current presence, B in bit 1
   * - ``status_loss_a``, ``status_loss_b``
     - out
     - 16
     - loss events since reset, wrapping
   * - ``status_join_a``, ``status_join_b``
     - out
     - 16
     - joins and rejoins since reset, wrapping
   * - ``join_valid``, ``join_pol``, ``join_n``
     - out
     - 1, 2, 64
     - asserted with the first word of a (re)joined polarization, its bits and its count

Gaps
~~~~

The FIR delay lines hold the samples of the stream in strobe order, whatever their counts.
Two events break the stream. After the loss of the last present polarization the next
word holds samples taken much later, and after a jump of the count the counts no longer
match the delay line. After either event ``chan_join`` inserts one gap word,
with neither polarization present, zero data and the next count (the count after the jump
where there was one). No FIFO is read for it. Both FIRs see the gap word as absent history,
so every frame whose eight frames of history include it is not ok, and no integration
across a gap is valid. The gap word is the one word without a present polarization, an
exception to *Search backend specification*, section "Channelizer clock and polarization
joining", where no word is taken while none is present. The first word after a jump is
always the gap word, so its count differs from that of the word before by the jump plus 3.

The model follows the same rule. A forward jump of the count clears the presence of the
whole history of ``Channelizer`` and the frame that the jump falls in is not formed, which
``fft_real512`` also does because the frame is not contiguous. A count that moves back is
refused.

Coefficient table
-----------------

``gen/tables/fir_coeffs.hex`` is ordered tap by tap (c[j][b] on line 512 j + b), but a
lane needs the eight taps of one branch in one read. ``pfb_coeffs`` therefore copies the
table once after reset into a RAM of 512 words of 128 bits, one word per branch, which
takes 4,096 cycles and then asserts ``ready``. The RAM is read at branches b, b + 1 and
b + 2 of every word, so it is held three times. One ``pfb_coeffs`` serves both FIR
instances, because their words and branches are the same. A copy per FIR would keep the
384-bit bus on its own side of the die, but its 16 block RAMs and their logic make both
channelizer regions too dense to route (run record *Full place and route after the
DSP-block split and the area cuts*). ``coef`` belongs to the word
presented two cycles earlier, and tap j of lane l is ``coef[128 l + 16 j +: 16]``. The
128-bit shift register that assembles a branch word takes its enable from two copies of
the load strobe, one for each half.

Polyphase FIR
-------------

``pfb_fir`` forms y for the three samples of every word. Tap j of a sample is the sample
512 j earlier. The delay line is a chain of seven stages of 512 samples each. Because
512 = 3 × 170 + 2, one stage is 170 words plus a rotation by two lanes: for the word of
strobe s, the delayed word has lanes 1 and 2 of word s − 171 and lane 0 of word s − 170
of the stage input. One RAM of 170 words of 168 bits holds the input word of every stage
at the same address. Each strobe reads the address once, forms all seven delayed words
from this read and the one before, and writes them back as the inputs of the next
stages. The RAM takes 5 block RAMs, and one write and one read per strobe move the whole
line. A word is written two clocks after its read, when the read pointer has moved on by
one or two places, so a write never meets a read of its own address. The RAM is therefore
marked ``no_rw_check``, which keeps Yosys from building collision logic (184 flip-flops
and a select of 168 loads). The coefficient RAM could be marked the same way, because it
is written only before ``ready``, but its netlist without the collision logic (16 block
RAMs and almost no LUTs) kept the static placer from converging out of context, so it
keeps the logic and a select of 128 loads.

The 24 products (8 bits by 16 bits) use one multiplier each. Their sum runs through a
three-level adder tree, and ``fir_y`` follows ``word_valid`` by 8 cycles. Every tap has
its own coefficient and sample, and no coefficient is a constant, so no product can be
shared or replaced by shifts. Packing two 8-bit samples into one 18-bit operand does not
work either, because the two 24-bit products would overlap in the 36-bit result. The
280 flip-flops that hold this read and the one before take their enable from four copies
of the word strobe.

``fir_ok`` refers to the frame of the last lane (branch b + 2). It is high when the word
is present and every sample from the start of frame m − 7 on was present, m being that
frame. A frame is then exactly as good as the AND of ``fir_ok`` over every word carrying
one of its outputs, which is the rule of ``fft_real512``. The delay RAM is not cleared by
reset, so the history before the first word counts as absent and the first eight frames
after a reset are not ok. Their y values can differ from the model, whose history starts
at zero. The same holds after a gap word, because the FIR restarts its history at every
absent word.

``rst`` of ``pfb_fir`` and ``pfb_coeffs`` is the chan domain reset, copied inside each
through ``reset_copy``. It clears the read pointer, the valid bits, the history check and
the copy count. Samples, coefficients, products, sums and the delay RAM have no reset.

Power and integration
---------------------

``power_integrate`` takes the FFT output pairs of both polarizations. Bin k of a pair goes
to the low memory (k below 128, address k) or the high memory (address k − 128). The
pair {k, 256 − k} and the pair {0, 128} always have one bin in each, so every pair is one
read-modify-write in each memory. A polarization has two accumulator memories of 128
words of 32 bits.

Both FFT output streams enter registers at the unit's input (stage 0), and nothing of
them is used before those registers, because each FFT is placed on its own side of the
die. The accumulator pipeline sorts the bins into the two memories at stage 1, reads at
stage 1, squares at stage 2, forms p' = (re² + im²) >> 4 at stage 3 and writes the
saturated sum at stage 4. A read does not see the three newest writes, so their values are
forwarded, and the address matches for this are found one stage early. The first frame of
an integration (frame mod ``INT_FRAMES`` = 0) writes p' without the old value. An
integration of a polarization is valid when it saw exactly 128 ``INT_FRAMES`` pairs of one
integration index, every one with ``out_ok``.

Each square is one MULT18X18D (``fft_mult``), eight in all, which registers the sorted bin
as its operand in stage 1 and the square as its product in stage 2, so no logic lies
between a multiplier and a fabric register. The two squares of a bin cannot share a
multiplier at this rate.

Crossing to sys
~~~~~~~~~~~~~~~

The crossing is a dual-clock RAM per memory and polarization, 256 words of 32 bits in two
banks of 128. During the final frame of integration j each pair writes its sums into the
bank ``write_ptr[0]`` as well, at stage 5. When both polarizations have seen all 128 pairs
of the final frame, the header (j and both validity bits) is written to registers of that
bank and ``write_ptr`` advances. The pointers count modulo 4 and cross in Gray code
through two flip-flops. The sys side takes a new bank one clock after it sees the pointer
move, from a registered start and a copy of the pointer, so that the pointer compare does not
drive the header registers. It reads the bank in channel order, low memories for k below
128, and releases it after record 255. The header registers are stable from the
pointer update until the bank is released, so they are read in sys without a
synchronizer.

The bank is claimed by the first pair of a final frame. If both banks are still held by
sys at that moment, integration j is not written, no record of it is sent and
``status_dropped`` counts it. In the full configuration sys has two integrations (419 µs,
52,429 cycles) to read a bank, and the normalization reads one in about 790 cycles.

Pairing
~~~~~~~

The pairing logic is shared by both polarizations and is placed between them. Every
signal between a polarization and the pairing logic leaves a register on one side and
enters a register on the other, and every flag of the pairing logic is at most two levels
of logic from registers, except the claim (three). Integrations are told apart by the low
four bits of j in the claim and in the pairing, which is enough because both
polarizations carry the same frames and the indices compared are at most a few
integrations apart.

.. list-table:: Pairing, clocks counted from the pair in stage 0
   :header-rows: 1

   * - Clock
     - Polarization side
     - Pairing side
   * - 2
     - a pair of a final frame raises its request (``claim``, low bits of j)
     -
   * - 3
     -
     - request registered; the first request of a new j claims the bank: ``decided_j``
       and ``cross_en`` (the bank is free and the crossing is armed)
   * - 5
     - copies of ``cross_en``, ``armed`` and ``write_ptr[0]``; the pair is written to
       the crossing RAM
     -
   * - 5
     - after the last final pair, ``done``. The j and validity bit beside it follow every
       pair and are taken only with ``done``, so no enable of theirs spans the die
     -
   * - 6
     -
     - ``done`` registered
   * - 7
     -
     - ``have`` and ``have_j`` of the polarization
   * - 8
     -
     - both ``have`` set, the low bits of both j equal, and equal to ``decided_j``, each
       registered
   * - 9
     -
     - decision registered: publish or drop
   * - 10
     -
     - header, ``write_ptr`` and ``status_dropped`` updated, publishing only while armed

The crossing write in clock 5 uses the answer to its own request, which comes back from
the pairing side in two registers. The header is written and the pointer advances four
clocks after the last crossing write of the integration, and sys sees the pointer through
two more flip-flops.

Boundary to the normalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sys side reads the crossing RAM into a register, then into a two-entry queue whose
head feeds ``credit_tx`` (8 credits). ``spec_valid`` and every ``spec_*`` field leave the
``credit_tx`` output register, and ``spec_credit`` enters its credit register. Each record
carries its own header (j and both validity bits), because the records of one spectrum can
still wait in the normalizer's queue when the next spectrum starts.

The normalizer's ``credit_rx`` has 8 entries, 2 more than the round trip of *Search
backend specification*, section "Flow control between units", needs for one record per
clock. The record rate is far lower (one in about 3 sys clocks in the reduced
configuration, one in about 100 in the full one).
Both ends take the sys reset through one ``reset_copy`` each in ``frb_top``, so they leave
reset on the same edge. A record cannot be sent sooner than the clear handshake allows,
some tens of clocks after the reset.

.. list-table:: Crossings of ``power_integrate``
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer
   * - ``write_gray`` (2 bits, Gray)
     - chan to sys
     - ``sync_bit``, two stages
   * - ``read_gray`` (2 bits, Gray)
     - sys to chan
     - ``sync_bit``, two stages
   * - ``clear_req``
     - chan to sys
     - ``sync_bit``, two stages
   * - ``clear_ack``
     - sys to chan
     - ``sync_bit``, two stages
   * - sys reset (registered)
     - sys to chan
     - ``sync_bit``, two stages
   * - crossing RAM data, ``header_*``
     - chan to sys
     - none, stable while the bank is held

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The pointers are cleared only by a four-phase handshake, so neither side can see a
pointer move before the other has agreed. A chan reset, or a sys reset seen in chan,
raises ``clear_req`` and stops publishing. The sys side answers when it is not inside a
spectrum: it sets its read pointer to 0 and raises ``clear_ack``. The chan side then
clears ``write_ptr`` and drops ``clear_req``, and sys drops ``clear_ack`` once it sees
both the request gone and the write pointer at 0. Publishing resumes after that.

.. list-table:: Traffic at a reset of one domain
   :header-rows: 1

   * - Reset
     - Spectrum being read by sys
     - Spectra published, not yet read
     - Integration in progress
   * - chan alone
     - finished, all 256 records
     - discarded
     - lost, and integrations restart at frame 0
   * - sys alone
     - cut, no further record
     - discarded
     - not published

Apart from a spectrum that sys finishes, ``spec_valid`` stays low while either side is
in reset or the handshake runs. The first spectrum after a reset is the first whose
final frame starts after the handshake, which takes a few tens of cycles. At a sys reset
the records already sent are cleared with the normalizer's queue, and ``credit_tx``
starts again with 8 credits.

``chan_rst`` is the chan domain reset, and the unit copies it through ``reset_copy`` for
each polarization and for the pairing logic, so its chan side leaves reset with the FFTs.
``sys_rst`` is the unit's copy of the sys reset. Sums, squares, RAM outputs and the
record registers have no reset.

Normalization
-------------

``normalize`` follows the rules of *Search backend specification*, section
"Normalization", and the mode decisions of the model's ``Normalizer``. Each integrated
sample is one pass over the 256 records. The pass settings (mode, polarizations to
update, shift a of each polarization, whether the sample is measured or is the last of a
measurement, whether a rescale is applied) are fixed when record 0 arrives. A sample
with neither polarization valid is read and dropped without output, and it changes no
state.

.. list-table:: Mode of a sample
   :header-rows: 1

   * - Validity
     - State
     - Mode, polarizations updated
   * - both
     - a measurement runs, or exactly one polarization is frozen (it starts)
     - single on the surviving one, only it updated
   * - both
     - both warm or both cold
     - dual, both updated
   * - both
     - one warm
     - single on the warm one, both updated
   * - one
     - any
     - single on it, only it updated, and the other is frozen if it is warm
   * - neither
     - any
     - no output

A measurement lasts 16 samples with both valid and ends with the rescale factor c. The
factor is formed after the pass from (S_r >> 12) F_s and (S_s >> 12) F_r, each product
one bit per cycle from the low bit up (32 cycles), and their quotient one bit per two
cycles (34 cycles). The returning polarization's statistics are rescaled in the next pass
that is not dropped, before they are used, which gives the same values as a rescale in
place.

Schedule
~~~~~~~~

Both configurations build the same unit: the pass control, the statistics RAM, the gain
ratio, one beat pipeline, the root units and the output FIFO. They differ only in three
sizes that follow the record rate: the number of root units, the record spacing and the
depth of the output FIFO. The statistics RAM holds {V, M} of 88 bits at address {k, pol} (3
block RAMs). The update count n of each polarization is a register, because all channels
of a polarization are updated together, and a channel reads as zero while its
polarization's n is 0.

The reduced configuration has 3.2 sys cycles per record and the full one 102.4. The beat
pipeline can take a record every second cycle, and only the inverse square root needs
more, 18 cycles per output and unit, so the root units are the part that is sized to the
rate. The beat pipeline ships in both configurations, although a serial datapath that
works through one record at a time would fit the full rate in fewer cells, because the
top-level testbench can only afford the reduced configuration and must run the datapath
that ships. A pass takes 256 record spacings plus the drain and setup, and the counts
advance at its end. A pass that ends a measurement adds about 75 cycles for the gain
ratio, which the second crossing bank absorbs.

.. list-table:: Sizes that follow the record rate
   :header-rows: 1

   * - Configuration
     - Cycles per record
     - Record spacing
     - Root units
     - Output FIFO
   * - reduced
     - 819.2 / 256 = 3.2
     - 3
     - 6
     - 32
   * - full
     - 26,214.4 / 256 = 102.4
     - 18
     - 1
     - 16

Beat pipeline
~~~~~~~~~~~~~

A taken record becomes an A beat and, one cycle later, a B beat, so one pipeline serves
both polarizations. The beat pipeline has 18 stages and never stalls.

.. list-table:: Beat pipeline
   :header-rows: 1

   * - Stages
     - Work
   * - 1, 2
     - statistics RAM read and one register
   * - 2, 3
     - zero while n is 0, with the test registered in stage 1
   * - 4 to 9
     - rescale of the returning polarization, M by stage 7 and V by stage 9
   * - 8, 9
     - e = sat24(I − (M >> 8)), the whole difference in stage 8 and the saturation on its
       top bits in stage 9
   * - 10 to 12
     - deviation d and variance of the output, on the B beat with the held A beat
   * - 10 to 17
     - update of M and V
   * - 18
     - RAM write, with the choice of the written value registered in stage 16

Every product uses ``norm_mult``, a MULT18X18D with its operand and product registers
inside. A multiplier takes the value that the stage register before it takes, so the
product is there one stage later, as with a register between. Wide products are formed
from 17-bit pieces whose sum has a stage of its own. There are 14 multipliers: nine for
the rescale, three for e² and two for abs(d) g. The second product of the V rescale, e²
and abs(d) g take registered operands, and the products of e² and abs(d) g are
registered before their sum. The rescale products are summed as they leave their
multipliers, and the first two take the statistics through the zero test, because the beat
pipeline has no stage to spare there without growing.

Long pass-through delays are lines in distributed RAM, each written every cycle at its own
copy of a shared pointer and read a fixed distance behind it, with a register after the
read. Lines of two or three stages stay in registers, because a DPR16X4 takes four LUT
positions. They are exact only because the beat pipeline never stalls. The lines carry {k, I}
from stage 1 to 7 and from 9 to 17, {V, M} from 3 to 7, M from 10 to 17 and the updated
M from 11 to 17.

The pass settings (mode, shifts, zero flags, rescale) change only at the start of a pass,
and a pass starts only after the beat pipeline has drained. Registers that hold a setting
for one stage (the zero test, the write-back choice, the mode at the output) may therefore
take it a cycle early or late.

A pass offered back to back must end within one sample period, 819.2 sys cycles in the
reduced configuration (2,048 ADC samples) and 26,214.4 in the full one. ``norm-dev`` and
``norm-dev-full`` check this over twenty samples, one of them ending a measurement. A pass
that applies a rescale takes no longer than any other. The measured pass times are in the
run record *One beat pipeline for both configurations of normalize*.

Inverse square root
~~~~~~~~~~~~~~~~~~~

g is the largest integer below 2^18 with g² W ≤ 2^52, W = max(V, 1). It is found bit by
bit from bit 17 down. With g_i the bits found above bit i, the recurrence keeps
r = (2^52 − g_i² W) / 4^i and T = (2 g_i / 2^i + 1) W. Bit i is set when r ≥ T, and then

* r ← 4 (r − T) and T ← 2 T + 3 W when the bit is set,
* r ← 4 r and T ← 2 T − W when it is not.

Both stay below 2^53 and W and 3 W are fixed. Each step is one subtraction and two
additions of 53 bits, and bit 17 is decided when the job is handed out (r = 2^18, T = W).
Each of the other 17 bits takes two cycles, the subtraction and additions in the first and
the selection in the second, and a unit keeps two jobs in flight, one in each half. A unit
finishes a job in 35 or 36 cycles and can take a new one every 18 cycles, so the record
spacing is 18 divided by the number of units. The units take the outputs in turn. A job
that arrives while its unit's free half is in the wrong place waits one cycle, which the
job registers allow because they hold their value until the next output.

d g is formed as abs(d) g in two pieces, then the sign is applied, and
64 + rnd(d g, 22) is one addition of 2^21 + 64 · 2^22 before the shift.

Streams
~~~~~~~

Both streams of the unit cross with credits (*Unit interfaces*). Every signal between
``normalize`` and its neighbours leaves a register and enters one, and ``mode_*`` and
``status_*`` are registers of the unit.

The integrated spectra enter the ``credit_rx`` of depth 8 given in "Boundary to the
normalizer". The unit itself takes at most one record per cycle
(records of a skipped sample or outside a pass) and one per record spacing within a pass.
The head of the queue is moved into a register before the pass control looks at it, and
it is moved only when that register is empty or its record is taken. The register is an
entry outside the credit loop, so it cannot overflow the queue.

Normalized samples leave through a ``credit_tx`` of 8 credits into the ring writer's
``credit_rx`` of depth 8. The output FIFO feeds the
``credit_tx``, and a record is taken only while the FIFO has a place for its output. The
place is judged from the reservation count of the cycle before, which is exact because
takes are at least three cycles apart. About 19 outputs are in flight at the record spacing of the reduced
configuration and 4 in the full one, against FIFOs of 32 and 16, so the ring writer can
stall the unit without loss. ``norm_j`` is ``spec_j`` of the sample, so the index jumps
over a sample without output. ``mode_valid`` pulses once per sample, dropped ones
included, with ``mode_j``, ``mode`` (0 none, 1 dual, 2 single A, 3 single B) and
``mode_warm``.

Resets
~~~~~~

The two credit ends take the unit's ``sys`` reset copy as it enters, like the ends of the
power unit and the ring writer, so that both ends of each stream leave reset on the same
edge. The rest of the unit is reset from five local ``reset_copy`` instances (pass control,
update counts, beat pipeline, root units, output FIFO), which leave reset two cycles after
the credit ends.
The queue may fill in those two cycles, but its head register is not loaded and the
output FIFO is empty, so nothing is taken or sent while the unit is in reset. Only control
state and the mode outputs are reset. The statistics RAM, the delay lines, the data of the beat pipeline and the
settings derived from the counts are not.

.. list-table:: Ports of ``normalize`` beyond *Unit interfaces*
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``norm_shift``
     - in
     - 5
     - register A, reset value ``FRB_NORM_SHIFT`` in the register block. A pass uses the
       value that the port had three cycles before its decision, so a change applies to
       every sample whose record 0 arrives at ``spec_valid`` in the cycle of the change or
       later, and to a sample already queued whose pass is decided three cycles after the
       change or later. The register admits 0 to 16.
   * - ``mode_valid``, ``mode_j``, ``mode``, ``mode_warm``, ``mode_shift``
     - out
     - 1, 32, 2, 1, 5
     - mode, warm state and A of each sample, from its pass decision. The control reset
       clears ``mode`` and ``mode_warm``.
   * - ``status_frozen``
     - out
     - 2
     - frozen polarizations, B in bit 1
   * - ``status_measuring``
     - out
     - 1
     - a gain measurement is running, one cycle after the count of measured samples
   * - ``status_factor``
     - out
     - 17
     - last rescale factor c, 0 before the first


Resources and timing
--------------------

The front end of both polarizations takes 37 block RAMs and 64 multipliers, and
``normalize`` takes 3 block RAMs, 14 multipliers and 102 DPR16X4 (its input queue, its
output FIFO and the delay lines of the beat pipeline). Each unit is placed alone by
``flow/ooc_chan.sh`` against a target a third above its clock, 143 MHz for chan and
167 MHz for sys, and the script checks every clock of a unit against its own target,
because nextpnr applies the highest target to all of them. The figures of each unit are in
the run records *Channelizer multipliers, power pairing and resets*, *One beat pipeline for
both configurations of normalize* and *Front-end units placed alone*.

Verification
------------

``lint-chan`` runs Verilator with ``-Wall`` on every module alone in both configurations
and elaborates each with Icarus, which rejects a signal used before its declaration. The
unit testbenches in ``tb/chan_dev`` run in Verilator against the model's stage classes
(``Channelizer``, ``Integrator``, ``Normalizer``, ``norm_gain``).

.. list-table:: Unit tests
   :header-rows: 1

   * - Test
     - Content
     - Checks
   * - ``fir-dev``
     - ``chan_join``, ``pfb_coeffs`` and two ``pfb_fir`` on two modelled capture FIFOs
       (a word every 36/35 cycles, visible two or three cycles late), full sizes,
       240,000 cycles: start, loss by capture reset, loss by the 8-word rule, alignment
       lost with stale words left behind, ``aligned`` low for one cycle with the FIFO
       kept and with the FIFO reset, both lost at once, a forward and a backward count
       jump, a chan reset
     - no read of an empty FIFO except in the cycle of a FIFO reset and the one after,
       every present word read, count steps of 3 or the jump, one gap word after each
       loss of both and each forward jump and none otherwise, present words consecutive and never
       stale after a rejoin, absent words zero, join pulses, every y whose taps were all
       present equal to the model, frame ok equal to the model for every frame
   * - ``power-dev``
     - ``power_integrate`` in the reduced configuration on two free clocks (sys drifting
       by 0.3 %), with a ``credit_rx`` of depth 8 as the sink. Pairs in random order with
       random gaps, every fifth frame starting with the last pairs of the one before, loud
       frames that saturate, frames not ok, a random ready behind the sink's queue, a sys
       stall that overruns the crossing, polarization B 603 clocks behind A from frame 150
       to 170 (A claims the next bank before B finishes), a chan reset, a sys reset in the
       middle of a spectrum and six short sys resets at scattered phases, with ready high
       in the first cycle after each
     - every complete spectrum equal to the model's, no spectrum lost without a count in
       ``status_dropped``, records in order, the queue output low in reset and for four
       cycles after it, no record sent without a credit
   * - ``norm-dev``
     - ``normalize`` in the reduced configuration between library credit ends of the
       power unit's size and the ring writer's, 290 samples: losses and returns of
       both polarizations with gain steps, a measurement cut short, samples with nothing
       valid, a change of A, a sys reset in the middle of a sample, clamped factors in
       both directions, 20 samples back to back, then 2,048 variances on the boundaries
       of the root written into the RAM
     - every output, every g, every mode and the rescale factor equal to the model, and
       the back-to-back period below 819.2 cycles
   * - ``norm-dev-full``
     - the same on the full-size build (one root unit), with the reduced time constant
       and every sample offered as soon as the one before was taken
     - as ``norm-dev``, with the period below 26,214.4 cycles

The planted faults that each test was seen to catch are listed in the run record
*Front-end units placed alone*.

``join-cut`` elaborates ``chan_join`` in Yosys and fails if an input other than the clock
and the reset drives anything but a flip-flop, or an output is driven by anything but a
flip-flop. ``join-cut-bad`` runs the same check on a join that reads in the cycle that the
levels show a word, which must fail on its outputs, and on one that compares the levels
before registering them, which must fail on its inputs.

``lint-chan`` fails on an unused signal. No planted fault is kept in CI for these units.

Not done
~~~~~~~~

The units have not run together with ``fft_real512`` in a testbench of their own. No
gate-level or four-state simulation of them has been run. The top-level testbench runs the
datapath of ``normalize`` that ships, with six root units where the full configuration has
one, so the single unit and its record spacing of 18 cycles run only in ``norm-dev-full``.
The gap word reaches ``fft_real512`` and ``power_integrate`` only in the top-level
testbench, whose comparison with the model stops at the first count jump.
