Unit interfaces
===============

The units talk over the streams below. A credit stream (``valid`` and ``credit``) moves an
entry in every cycle in which ``valid`` is high, and its source sends only against a credit
that the sink has returned (*Search backend specification*, section "Flow control between
units"). A stream without a credit cannot be stalled, and its sink must take a word in every
cycle in which ``valid`` is high. Every port is synchronous to the clock named in
its table and every reset is active high.

.. list-table:: Units and files
   :header-rows: 1

   * - Unit
     - Module
     - Domain
   * - ADC capture and frame alignment
     - ``adc_capture`` (``rtl/io``)
     - cap_a or cap_b, chan at the FIFO read side
   * - Polarization joining and sample count
     - ``chan_join`` (``rtl/chan``)
     - chan
   * - Polyphase FIR
     - ``pfb_fir`` (``rtl/chan``)
     - chan
   * - FFT with real-input unpacking
     - ``fft_real512`` (``rtl/chan``)
     - chan
   * - Power and integration, crossing to sys
     - ``power_integrate`` (``rtl/chan``)
     - chan, sys at the FIFO read side
   * - Normalization
     - ``normalize`` (``rtl/sys``)
     - sys
   * - SRAM controller with byte parity
     - ``sram_ctrl`` (``rtl/sram``)
     - sys
   * - Ring writer, cutout reader
     - ``ring_writer``, ``cutout_reader`` (``rtl/sram``)
     - sys
   * - De-dispersion staging and channel sums
     - ``dedisp_engine`` (``rtl/dedisp``)
     - sys
   * - Boxcars, S/N and sifting
     - ``boxcar_snr``, ``sifter`` (``rtl/search``)
     - sys
   * - Ethernet, UDP, registers, packetizer
     - ``eth_*``, ``reg_*``, ``packetizer`` (``rtl/eth``)
     - sys, eth_rx
   * - Clocks, resets, monitors, PPS
     - ``clock_reset``, ``clock_monitor``, ``timebase`` (``rtl/io``)
     - sys, chan
   * - Top level
     - ``frb_top`` (``rtl/top``)
     - all

Capture FIFO, read side (chan)
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_en``
     - in
     - 1
     - take one word, registered on entry
   * - ``rd_data``
     - out
     - 24
     - three samples, [7:0] oldest, two cycles after ``rd_en``
   * - ``rd_taken``
     - out
     - 1
     - the read of two cycles before was taken and its word is on ``rd_data``
   * - ``rd_level``
     - out
     - 6
     - words held, counting every read taken up to the cycle before
   * - ``aligned``
     - out
     - 1
     - capture is aligned and writing, synchronized to chan, low in the cycle after the
       FIFO is blocked

Joined sample stream (chan)
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``word_valid``
     - 1
     - word strobe
   * - ``word_a``, ``word_b``
     - 24
     - three samples of each polarization, zero when absent
   * - ``present_a``, ``present_b``
     - 1
     - polarization present in this word (both low in a gap word)
   * - ``word_n``
     - 64
     - ADC sample count of sample [7:0]

FIR output (chan), one per polarization
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fir_valid``
     - 1
     - three outputs
   * - ``fir_y``
     - 48
     - y of branches b, b+1, b+2 (mod 512), [15:0] first
   * - ``fir_branch``
     - 9
     - branch b
   * - ``fir_frame``
     - 41
     - frame index m of branch b
   * - ``fir_ok``
     - 1
     - every sample of the eight frames behind this output was present

FFT output (chan), one per polarization
---------------------------------------

Bins arrive in pairs, ``out_k1 = (256 − out_k0) mod 256`` except for the pair {0, 128}.
A frame's 128 pairs arrive in any order, with its tag on every pair.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - a pair of bins
   * - ``out_k0``, ``out_k1``
     - 8
     - bin numbers
   * - ``out_x0``, ``out_x1``
     - 36
     - {im, re}, 18 bits each, re in the low half
   * - ``out_frame``
     - 41
     - frame index m
   * - ``out_ok``
     - 1
     - ``fir_ok`` of every output of the frame

Integrated spectra (sys)
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``spec_valid``, ``spec_credit``
     - 1
     - credit stream of 8 credits, every field below valid with ``spec_valid``
   * - ``spec_k``
     - 8
     - channel, 0 to 255 in order
   * - ``spec_ia``, ``spec_ib``
     - 32
     - integrated power of each polarization
   * - ``spec_j``
     - 32
     - integrated sample index
   * - ``spec_valid_a``, ``spec_valid_b``
     - 1
     - integration validity of each polarization

Normalized samples (sys)
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``norm_valid``
     - 1
     - a sample is sent, against a credit of ``normalize`` (8 credits)
   * - ``norm_credit``
     - 1
     - from the ring writer, one pulse for each sample taken out of its queue of 8
   * - ``norm_k``
     - 8
     - channel, 0 to 255 in order
   * - ``norm_x``
     - 8
     - normalized sample
   * - ``norm_j``
     - 32
     - integrated sample index
   * - ``norm_degraded``
     - 1
     - mode is not dual
   * - ``norm_warm``
     - 1
     - every polarization in use is warm

SRAM client port (sys), three per controller
--------------------------------------------

Client 0 is the ring writer and only writes. Client 1 is the staging loader and client 2
the cutout reader, and both only read. Priority falls from client 0 to client 2. ``gnt`` is
a register of the controller and does not depend on ``req`` or any other client input of
the same cycle. A request is accepted in every cycle in which ``req`` and ``gnt`` are both
high. The order in which the requests of the three clients are carried out is given in
*Interface*, section "Requests that meet". Read data returns in request order per client,
ten cycles after the request is accepted when nothing waits ahead of it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req``
     - in
     - 1
     - request
   * - ``gnt``
     - out
     - 1
     - a request can be accepted in this cycle
   * - ``addr``
     - in
     - 20
     - word address
   * - ``wdata``
     - in
     - 32
     - four bytes, lane i on [8i+7:8i] (client 0)
   * - ``be``
     - in
     - 4
     - byte lanes written (client 0)
   * - ``rvalid``
     - out
     - 1
     - read data (clients 1 and 2)
   * - ``rdata``
     - out
     - 32
     - bytes, a bad-parity byte replaced by 64 (clients 1 and 2)
   * - ``rperr``
     - out
     - 4
     - bad parity per lane (clients 1 and 2)

Ring status (sys)
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ring_written``
     - 32
     - index of the newest sample written to both devices
   * - ``ring_any``
     - 1
     - at least one sample written since reset
   * - ``valid_from``
     - 32
     - valid-from index
   * - ``ring_head``
     - 32
     - write pointer used by the cutout reader's overwrite check

Trial sums (sys)
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``g_valid``, ``g_credit``
     - 1
     - credit stream of ``G_QUEUE`` (16) entries
   * - ``g_sum``
     - 64
     - S(d, t + i) on [16i+15:16i]
   * - ``g_t``
     - 32
     - t of the first sum
   * - ``g_d``
     - 15
     - trial
   * - ``g_dmax``
     - 15
     - δ_255(d)
   * - ``g_t0``
     - 32
     - block start
   * - ``g_first``, ``g_last``
     - 1
     - first and last group of the trial
   * - ``g_block_last``
     - 1
     - last trial of the block (with ``g_last``)

Released candidates (sys)
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cand_valid``, ``cand_credit``
     - 1
     - credit stream, 16 credits to the cutout reader and two from it to the packetizer,
       which also receives ``cand_num`` (32 bits, counted from 0 after each ``sys`` reset)
   * - ``cand_d``, ``cand_dlo``, ``cand_dhi``
     - 15
     - best trial and trial range
   * - ``cand_t``, ``cand_tlo``, ``cand_thi``
     - 32
     - best time and time range
   * - ``cand_wcode``
     - 3
     - width code
   * - ``cand_snr``
     - 16
     - S/N, 1/256 units
   * - ``cand_count``
     - 16
     - members
   * - ``cand_flags``
     - 8
     - bit 0 degraded; the other bits are added downstream

Cutout chunks (sys)
-------------------

The cutout reader fills a 1,024-byte chunk buffer, raises ``co_valid`` with the chunk's
fields, and the packetizer reads the bytes by address and pulses ``co_done``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``co_valid``
     - out
     - 1
     - a chunk is ready
   * - ``co_cand``
     - out
     - 32
     - candidate number
   * - ``co_first``, ``co_nchan``, ``co_len``
     - out
     - 16
     - first channel, channels in the chunk, L
   * - ``co_flags``
     - out
     - 8
     - cutout flags, bits 2 to 4
   * - ``co_start``
     - out
     - 32
     - window start of the first channel
   * - ``co_raddr``
     - in
     - 10
     - byte address
   * - ``co_rdata``
     - out
     - 8
     - byte, four cycles after the address (registered on both sides)
   * - ``co_done``
     - in
     - 1
     - chunk sent, a registered pulse that the reader registers again on entry
