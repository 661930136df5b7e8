Pin and bank plan
=================

The device is the LFE5U-85F in the CABGA756 package. Every user bank is powered at 2.5 V,
so the single-ended ports are LVCMOS25 and the ADC lanes are LVDS inputs with the on-die
100 Ω differential termination (``DIFFRESISTOR=100``). The plan lives in
``constraints/frb.lpf``. Pin functions, banks and pair partners are taken from the Trellis
database of the device (``iodb.json``), which nextpnr uses as well.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins
     - Used
     - Use
   * - 0
     - top, left half
     - 2.5 V
     - 56
     - 48
     - top SRAM ``dq[35:0]`` and ``a[11:0]``
   * - 1
     - top, right half
     - 2.5 V
     - 48
     - 34
     - top SRAM ``a[19:12]`` and control, RGMII, MDC, MDIO, PHY reset
   * - 2
     - right, upper
     - 2.5 V
     - 48
     - 20
     - ADC B, 10 LVDS pairs
   * - 3
     - right, lower
     - 2.5 V
     - 64
     - 43
     - bottom SRAM ``dq[35:24]``, ``a[19:0]`` and control
   * - 4
     - bottom
     - 2.5 V
     - 24
     - 24
     - bottom SRAM ``dq[23:0]``
   * - 6
     - left, lower
     - 2.5 V
     - 64
     - 2
     - 25 MHz oscillator, PPS
   * - 7
     - left, upper
     - 2.5 V
     - 48
     - 20
     - ADC A, 10 LVDS pairs
   * - 8
     - bottom, left corner
     - 2.5 V
     - 13
     - 0
     - configuration flash on its dedicated pins, no user port

The used counts include the complement pin of every LVDS pair. The plan uses 191 of the 352
user pins of banks 0 to 7. Bank 4 offers only 24 pins, so the bottom SRAM takes its data
lanes 0 to 2 there and the rest of its pins in bank 3, next to the lower right corner.

ADC inputs
----------

Each ADC has ten pairs: eight data lanes, the frame lane and the forwarded bit clock. Every
pair is declared on its true pin, which is PIO A of a PIC in bank 7 (ADC A) or bank 2
(ADC B), and the complement is the PIO B of the same PIC. The A/B pairs of the left and
right banks carry the true LVDS buffers and the on-die differential termination, so no pair
is placed on a C/D pair or in a top or bottom bank.

The forwarded 156.25 MHz clock drives the capture logic directly, without a PLL. It is
placed on a ``PCLKT`` pin (``PCLKT7_1`` for ADC A, ``PCLKT2_1`` for ADC B), because those
pins have a dedicated path to the primary clock network. nextpnr recognizes only ``PCLKT``
pins as global inputs. The ``GPLL`` input pins reach a PLL directly but would reach the
primary network through general routing, which adds a placement-dependent delay between
the clock and the ``IDDRX1F`` registers. The data and frame lanes of one ADC sit in rows 14
to 38 of their bank, next to the clock pair in row 44, so the lanes share one side of the
die with their clock.

Clocks and other inputs
-----------------------

``osc_25m`` is on ``LLC_GPLL0T_IN`` (AD1), the dedicated input of the lower-left PLL, which
nextpnr then picks for the clock generator. ``rgmii_rxc`` is on ``PCLKT1_1`` (E17) for the
same reason as the ADC clocks. ``pps_in`` has no timing need and is on an ordinary bank 6
pin.

I/O cells
---------

Every port with timing to meet is registered in its I/O cell, so the placement of the fabric
does not move its pin timing. The read data of each SRAM passes a fixed input delay before
its register, because without it the read word would be captured with no hold margin
(*Interface*, section "SRAM timing budget"). The LPF sets a pull only on ``phy_mdio``,
because the management line must read high while no PHY drives it. No other pin has a
``PULLMODE``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input path
     - Output path
   * - ``adc_*_d``, ``adc_*_frame``
     - ``DELAYF`` (tap set by the alignment), ``IDDRX1F`` on the forwarded clock
     -
   * - ``adc_*_clk``, ``rgmii_rxc``
     - primary clock network
     -
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - ``IDDRX1F`` on ``rgmii_rxc``
     -
   * - ``rgmii_txd``, ``rgmii_tx_ctl``, ``rgmii_txc``
     -
     - ``ODDRX1F`` on ``sys``
   * - ``sram_*_dq``
     - ``DELAYG`` of 34 taps (``DEL_MODE`` ``USER_DEFINED``), then an input register on ``sys``
     - output register and registered output enable on ``sys``, through a ``BB``
   * - ``sram_*_a``, ``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_bw_n``
     -
     - output register on ``sys``
   * - ``sram_*_clk``
     -
     - ``ODDRX1F`` on ``sys``, inverted
   * - ``sram_*_cen_n``, ``sram_*_oe_n``, ``sram_*_adv_ld_n``, ``sram_*_zz``
     -
     - constant 0
   * - ``phy_mdio``
     - ``BBPU`` with pull-up, then a two-stage synchronizer on ``sys``
     - fabric register on ``sys``, through the same ``BBPU``
   * - ``phy_mdc``
     -
     - fabric register on ``sys``
   * - ``phy_rst_n``
     -
     - fabric register on ``osc_25m``
   * - ``osc_25m``
     - PLL reference input
     -
   * - ``pps_in``
     - two-stage synchronizer on ``chan``
     -

Pin checker
-----------

``scripts/check_pins.py`` reads the LPF, the port list of ``rtl/top/frb_top.v`` (or, while
that file does not exist, the top-level port table of the interface document) and the
Trellis database, which it finds next to the installed ``ecppack`` or under the folder named
by ``TRELLIS_DB``. It fails when any of these rules is broken:

* Every port has exactly one ``LOCATE`` and one ``IOBUF`` with an ``IO_TYPE``, and nothing
  else is constrained.
* Every site is a pin of the package, and no pin is used twice, counting the complement of
  every LVDS pair.
* LVDS is only on PIO A of banks 2, 3, 6 or 7, its complement is bonded out, and it has
  ``DIFFRESISTOR=100``.
* Each port is in the bank the plan gives it, no port is in bank 8, and every used bank has
  a 2.5 V ``VCCIO`` statement that matches its standards.
* ``adc_a_clk``, ``adc_b_clk`` and ``rgmii_rxc`` are on ``PCLKT`` pins, ``osc_25m`` is on a
  ``GPLL`` true input or a ``PCLKT`` pin, and each carries one ``FREQUENCY`` of
  156.25 MHz, 125 MHz or 25 MHz.
* Every row of the port table below agrees with the LPF.

``tests/cases/pins_bad.lpf`` holds eight planted faults, and the CI test ``pins-bad``
requires the checker to fail on it and report each of them.

The board schematic was not available when this plan was made. The plan follows the bank
allocation of the architecture, and it must be compared pin by pin with the board before
the first bitstream is loaded. That comparison has not been done.

Ports
-----

.. csv-table::
   :header: Port, Pin (P / N), Bank, Standard, Termination or pull, Pin function
   :widths: 20, 14, 6, 10, 16, 16

   osc_25m, AD1, 6, LVCMOS25, none, LLC_GPLL0T_IN
   pps_in, AB1, 6, LVCMOS25, none, 
   adc_a_clk, N6 / N7, 7, LVDS, 100 Ω differential, PCLKT7_1
   adc_a_frame, K6 / K7, 7, LVDS, 100 Ω differential, 
   adc_a_d[0], D4 / E4, 7, LVDS, 100 Ω differential, 
   adc_a_d[1], B1 / C2, 7, LVDS, 100 Ω differential, 
   adc_a_d[2], F3 / E3, 7, LVDS, 100 Ω differential, 
   adc_a_d[3], F2 / E1, 7, LVDS, 100 Ω differential, 
   adc_a_d[4], H2 / H3, 7, LVDS, 100 Ω differential, 
   adc_a_d[5], K2 / J1, 7, LVDS, 100 Ω differential, 
   adc_a_d[6], L2 / L3, 7, LVDS, 100 Ω differential, 
   adc_a_d[7], H6 / H5, 7, LVDS, 100 Ω differential, 
   adc_b_clk, N27 / N26, 2, LVDS, 100 Ω differential, PCLKT2_1
   adc_b_frame, K27 / K26, 2, LVDS, 100 Ω differential, 
   adc_b_d[0], D29 / E29, 2, LVDS, 100 Ω differential, 
   adc_b_d[1], B32 / C31, 2, LVDS, 100 Ω differential, 
   adc_b_d[2], F30 / E30, 2, LVDS, 100 Ω differential, 
   adc_b_d[3], F31 / E32, 2, LVDS, 100 Ω differential, 
   adc_b_d[4], H31 / H30, 2, LVDS, 100 Ω differential, 
   adc_b_d[5], K31 / J32, 2, LVDS, 100 Ω differential, 
   adc_b_d[6], L31 / L30, 2, LVDS, 100 Ω differential, 
   adc_b_d[7], H27 / H28, 2, LVDS, 100 Ω differential, 
   rgmii_rxc, E17, 1, LVCMOS25, none, PCLKT1_1
   rgmii_rx_ctl, A19, 1, LVCMOS25, none, 
   rgmii_rxd[0], B19, 1, LVCMOS25, none, 
   rgmii_rxd[1], C19, 1, LVCMOS25, none, 
   rgmii_rxd[2], D19, 1, LVCMOS25, none, 
   rgmii_rxd[3], E19, 1, LVCMOS25, none, 
   rgmii_txc, F19, 1, LVCMOS25, none, 
   rgmii_tx_ctl, A20, 1, LVCMOS25, none, 
   rgmii_txd[0], C20, 1, LVCMOS25, none, 
   rgmii_txd[1], D20, 1, LVCMOS25, none, 
   rgmii_txd[2], F20, 1, LVCMOS25, none, 
   rgmii_txd[3], A22, 1, LVCMOS25, none, 
   phy_mdc, B22, 1, LVCMOS25, none, 
   phy_mdio, C22, 1, LVCMOS25, pull-up, 
   phy_rst_n, D22, 1, LVCMOS25, none, 
   sram_t_dq[0], A2, 0, LVCMOS25, none, 
   sram_t_dq[1], A3, 0, LVCMOS25, none, 
   sram_t_dq[2], A4, 0, LVCMOS25, none, 
   sram_t_dq[3], A5, 0, LVCMOS25, none, 
   sram_t_dq[4], D7, 0, LVCMOS25, none, 
   sram_t_dq[5], C7, 0, LVCMOS25, none, 
   sram_t_dq[6], B7, 0, LVCMOS25, none, 
   sram_t_dq[7], A7, 0, LVCMOS25, none, 
   sram_t_dq[8], F8, 0, LVCMOS25, none, 
   sram_t_dq[9], E8, 0, LVCMOS25, none, 
   sram_t_dq[10], D8, 0, LVCMOS25, none, 
   sram_t_dq[11], C8, 0, LVCMOS25, none, 
   sram_t_dq[12], B8, 0, LVCMOS25, none, 
   sram_t_dq[13], A8, 0, LVCMOS25, none, 
   sram_t_dq[14], F9, 0, LVCMOS25, none, 
   sram_t_dq[15], D9, 0, LVCMOS25, none, 
   sram_t_dq[16], C9, 0, LVCMOS25, none, 
   sram_t_dq[17], A9, 0, LVCMOS25, none, 
   sram_t_dq[18], F10, 0, LVCMOS25, none, 
   sram_t_dq[19], E10, 0, LVCMOS25, none, 
   sram_t_dq[20], D10, 0, LVCMOS25, none, 
   sram_t_dq[21], C10, 0, LVCMOS25, none, 
   sram_t_dq[22], B10, 0, LVCMOS25, none, 
   sram_t_dq[23], A10, 0, LVCMOS25, none, 
   sram_t_dq[24], F11, 0, LVCMOS25, none, 
   sram_t_dq[25], E11, 0, LVCMOS25, none, 
   sram_t_dq[26], D11, 0, LVCMOS25, none, 
   sram_t_dq[27], C11, 0, LVCMOS25, none, 
   sram_t_dq[28], B11, 0, LVCMOS25, none, 
   sram_t_dq[29], A11, 0, LVCMOS25, none, 
   sram_t_dq[30], F13, 0, LVCMOS25, none, 
   sram_t_dq[31], D13, 0, LVCMOS25, none, 
   sram_t_dq[32], C13, 0, LVCMOS25, none, 
   sram_t_dq[33], A13, 0, LVCMOS25, none, 
   sram_t_dq[34], F14, 0, LVCMOS25, none, 
   sram_t_dq[35], E14, 0, LVCMOS25, none, 
   sram_t_a[0], D14, 0, LVCMOS25, none, 
   sram_t_a[1], C14, 0, LVCMOS25, none, 
   sram_t_a[2], B14, 0, LVCMOS25, none, 
   sram_t_a[3], A14, 0, LVCMOS25, none, 
   sram_t_a[4], F15, 0, LVCMOS25, none, 
   sram_t_a[5], D15, 0, LVCMOS25, none, 
   sram_t_a[6], C15, 0, LVCMOS25, none, 
   sram_t_a[7], A15, 0, LVCMOS25, none, 
   sram_t_a[8], F16, 0, LVCMOS25, none, 
   sram_t_a[9], E16, 0, LVCMOS25, none, 
   sram_t_a[10], D16, 0, LVCMOS25, none, 
   sram_t_a[11], C16, 0, LVCMOS25, none, 
   sram_t_a[12], E22, 1, LVCMOS25, none, 
   sram_t_a[13], F22, 1, LVCMOS25, none, 
   sram_t_a[14], A23, 1, LVCMOS25, none, 
   sram_t_a[15], B23, 1, LVCMOS25, none, 
   sram_t_a[16], C23, 1, LVCMOS25, none, 
   sram_t_a[17], D23, 1, LVCMOS25, none, 
   sram_t_a[18], E23, 1, LVCMOS25, none, 
   sram_t_a[19], F23, 1, LVCMOS25, none, 
   sram_t_clk, A24, 1, LVCMOS25, none, 
   sram_t_cen_n, C24, 1, LVCMOS25, none, 
   sram_t_ce_n, D24, 1, LVCMOS25, none, 
   sram_t_we_n, F24, 1, LVCMOS25, none, 
   sram_t_bw_n[0], A25, 1, LVCMOS25, none, 
   sram_t_bw_n[1], B25, 1, LVCMOS25, none, 
   sram_t_bw_n[2], C25, 1, LVCMOS25, none, 
   sram_t_bw_n[3], D25, 1, LVCMOS25, none, 
   sram_t_oe_n, E25, 1, LVCMOS25, none, 
   sram_t_adv_ld_n, F25, 1, LVCMOS25, none, 
   sram_t_zz, A26, 1, LVCMOS25, none, 
   sram_b_dq[0], AM28, 4, LVCMOS25, none, 
   sram_b_dq[1], AM29, 4, LVCMOS25, none, 
   sram_b_dq[2], AL28, 4, LVCMOS25, none, 
   sram_b_dq[3], AK28, 4, LVCMOS25, none, 
   sram_b_dq[4], AK32, 4, LVCMOS25, none, 
   sram_b_dq[5], AJ32, 4, LVCMOS25, none, 
   sram_b_dq[6], AM30, 4, LVCMOS25, none, 
   sram_b_dq[7], AL30, 4, LVCMOS25, none, 
   sram_b_dq[8], AK31, 4, LVCMOS25, none, 
   sram_b_dq[9], AJ31, 4, LVCMOS25, none, 
   sram_b_dq[10], AM31, 4, LVCMOS25, none, 
   sram_b_dq[11], AL32, 4, LVCMOS25, none, 
   sram_b_dq[12], AG28, 4, LVCMOS25, none, 
   sram_b_dq[13], AG29, 4, LVCMOS25, none, 
   sram_b_dq[14], AJ28, 4, LVCMOS25, none, 
   sram_b_dq[15], AH28, 4, LVCMOS25, none, 
   sram_b_dq[16], AH30, 4, LVCMOS25, none, 
   sram_b_dq[17], AG30, 4, LVCMOS25, none, 
   sram_b_dq[18], AK29, 4, LVCMOS25, none, 
   sram_b_dq[19], AK30, 4, LVCMOS25, none, 
   sram_b_dq[20], AH32, 4, LVCMOS25, none, 
   sram_b_dq[21], AG32, 4, LVCMOS25, none, 
   sram_b_dq[22], AJ29, 4, LVCMOS25, none, 
   sram_b_dq[23], AJ30, 4, LVCMOS25, none, 
   sram_b_dq[24], AC32, 3, LVCMOS25, none, 
   sram_b_dq[25], AB32, 3, LVCMOS25, none, 
   sram_b_dq[26], AE31, 3, LVCMOS25, none, 
   sram_b_dq[27], AC31, 3, LVCMOS25, none, 
   sram_b_dq[28], AB31, 3, LVCMOS25, none, 
   sram_b_dq[29], AC30, 3, LVCMOS25, none, 
   sram_b_dq[30], AE30, 3, LVCMOS25, none, 
   sram_b_dq[31], AD30, 3, LVCMOS25, none, 
   sram_b_dq[32], Y32, 3, LVCMOS25, none, 
   sram_b_dq[33], W31, 3, LVCMOS25, none, 
   sram_b_dq[34], AD29, 3, LVCMOS25, none, 
   sram_b_dq[35], AC28, 3, LVCMOS25, none, 
   sram_b_a[0], AB29, 3, LVCMOS25, none, 
   sram_b_a[1], AB30, 3, LVCMOS25, none, 
   sram_b_a[2], AE29, 3, LVCMOS25, none, 
   sram_b_a[3], AE28, 3, LVCMOS25, none, 
   sram_b_a[4], AE27, 3, LVCMOS25, none, 
   sram_b_a[5], AD27, 3, LVCMOS25, none, 
   sram_b_a[6], AD26, 3, LVCMOS25, none, 
   sram_b_a[7], AC26, 3, LVCMOS25, none, 
   sram_b_a[8], AB27, 3, LVCMOS25, none, 
   sram_b_a[9], AB28, 3, LVCMOS25, none, 
   sram_b_a[10], AC27, 3, LVCMOS25, none, 
   sram_b_a[11], AB26, 3, LVCMOS25, none, 
   sram_b_a[12], W29, 3, LVCMOS25, none, 
   sram_b_a[13], Y29, 3, LVCMOS25, none, 
   sram_b_a[14], W28, 3, LVCMOS25, none, 
   sram_b_a[15], Y28, 3, LVCMOS25, none, 
   sram_b_a[16], Y27, 3, LVCMOS25, none, 
   sram_b_a[17], Y26, 3, LVCMOS25, none, 
   sram_b_a[18], W32, 3, LVCMOS25, none, 
   sram_b_a[19], V32, 3, LVCMOS25, none, 
   sram_b_clk, U32, 3, LVCMOS25, none, 
   sram_b_cen_n, T32, 3, LVCMOS25, none, 
   sram_b_ce_n, Y30, 3, LVCMOS25, none, 
   sram_b_we_n, W30, 3, LVCMOS25, none, 
   sram_b_bw_n[0], T31, 3, LVCMOS25, none, 
   sram_b_bw_n[1], R32, 3, LVCMOS25, none, 
   sram_b_bw_n[2], U30, 3, LVCMOS25, none, 
   sram_b_bw_n[3], U31, 3, LVCMOS25, none, 
   sram_b_oe_n, P32, 3, LVCMOS25, none, 
   sram_b_adv_ld_n, N32, 3, LVCMOS25, none, 
   sram_b_zz, T30, 3, LVCMOS25, none, 
