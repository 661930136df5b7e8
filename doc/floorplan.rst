Floorplan
=========

Every unit of ``frb_top`` has a rectangular region of the die in the plan below. The
channelizers sit over the upper two DSP rows on the side of their ADC, the engine over the
lower EBR rows, and the units between them follow the data from the power unit down to the
SRAM controllers and out to the Ethernet unit. ``flow/floorplan.py`` runs inside nextpnr
before placement. It counts the cells of each unit in the packed netlist, cuts the die into
regions in proportion to these counts, checks the plan and prints it. The plan is computed
again on every run, so it follows the RTL. It is not yet what the placer is held to: only
the multipliers and block RAMs of the channelizers and the centre units are confined, to
the regions of the hard-block floorplan (*Placement*).

Device
------

A logic tile holds four slices, that is 8 LUT sites (``TRELLIS_COMB``) and 8 flip-flop sites
(``TRELLIS_FF``). The figures below are read from nextpnr's bel list by the floorplan itself.

.. list-table::
   :header-rows: 1

   * - Resource
     - Columns
     - Rows
     - Count
   * - logic tiles
     - 2 to 124
     - 2 to 93, except the hard-block rows
     - 10,455
   * - DSP rows (``MULT18X18D``)
     - 4 to 119, 28 sites left of column 64 and 24 right of it
     - 10, 34, 58
     - 52 per row, 156
   * - EBR rows (``DP16KD``)
     - 4 to 120
     - 22, 46, 70, 82
     - 52 per row, 208

The pins of each interface lie on one edge (*Pin and bank plan*).

.. list-table::
   :header-rows: 1

   * - Interface
     - Banks
     - Pads, tile columns and rows
     - Region
   * - ADC A
     - 7
     - left edge, rows 14 to 44
     - ``cap_a``
   * - ADC B
     - 2
     - right edge, rows 14 to 44
     - ``cap_b``
   * - top SRAM
     - 0, 1
     - top edge, data in columns 6 to 45, address and control in 47 to 58 and 92 to 112
     - ``sram_t``
   * - RGMII and MDIO
     - 1
     - top edge, columns 69 to 89
     - ``eth``
   * - bottom SRAM
     - 4, 3
     - bottom edge, columns 96 to 121, and right edge, rows 59 to 92
     - ``sram_b``

Regions
-------

The die is split into two bands. The upper band (rows 2 to 45) contains DSP rows 10 and 34
and EBR row 22, and it ends at EBR row 46, the first EBR row below the second DSP row. The
lower band (rows 47 to 93) contains EBR rows 70 and 82. Each band is cut into columns from
left to right and each column into stacks from top to bottom:

- upper band: ``cap_a`` | ``chan_a`` | (``sram_t`` and ``eth`` side by side, then
  ``centre``, then ``power``) | ``chan_b`` | ``cap_b``
- lower band: ``engine`` | (``norm``, then ``boxcar``) | (``sifter``, then ``cutout``,
  then ``sram_b``)

The order follows the pins and the data. Each capture lies along its own edge, and each
channelizer next to its capture. The power unit sums both polarizations, so it sits between
the channelizers above the normalizer. The top SRAM controller and the Ethernet unit lie
under their pads, and the bottom SRAM controller in the lower right corner next to both of
its banks. The engine has the lower EBR rows for its staging RAMs, with the boxcar unit and
the sifter to its right.

Every cut is made in proportion to the tiles that the units on each side need, in whole
columns or rows, so every region in a band is filled to about the same fraction. A unit
needs ``max(LUT + 2 RAMW, FF) / 8`` tiles, because a distributed RAM write port takes the
place of two LUT sites. The two bands come out 82 and 77 % full, which leaves about a fifth of
every region free. Regions narrower than a few columns round up (the captures, 63 %).

The block RAMs and multipliers of a region may lie outside its logic rectangle. Their
rectangle is grown evenly on every side until it holds a quarter more sites than the region
has blocks, so each region reaches the nearest hard-block rows. The multipliers use most of
the 156 sites, so neighbouring rectangles overlap. A region that cannot be served when all
regions claim a tenth more sites than they have blocks at once grows one site further,
until every region can.

.. list-table:: Regions of commit bb9b1cd (``make floorplan``)
   :header-rows: 1

   * - Region
     - Units
     - Columns
     - Rows
     - Tiles
     - LUT, FF
     - Filled
     - EBR, sites
     - MULT, sites
   * - ``cap_a``
     - ``u_cap_a``
     - 2 to 5
     - 2 to 45
     - 164
     - 823, 432
     - 62.7 %
     -
     -
   * - ``chan_a``
     - ``u_fir_a``, ``u_fft_a``
     - 6 to 42
     - 2 to 45
     - 1,517
     - 8,257, 6,411
     - 82.1 %
     - 13, 17
     - 56, 72
   * - ``sram_t``
     - ``u_sram_t``
     - 43 to 46
     - 2 to 27
     - 96
     - 517, 455
     - 67.3 %
     -
     -
   * - ``eth``
     - ``u_eth``
     - 47 to 83
     - 2 to 27
     - 888
     - 5,952, 4,899
     - 83.8 %
     - 2, 15
     -
   * - ``centre``
     - ``u_coef``, ``u_join``, ``u_time``, ``u_mon``
     - 43 to 83
     - 28 to 37
     - 369
     - 1,993, 2,210
     - 81.6 %
     - 16, 23
     -
   * - ``power``
     - ``u_power``
     - 43 to 83
     - 38 to 45
     - 328
     - 1,676, 2,148
     - 81.9 %
     - 8, 19
     - 8, 23
   * - ``chan_b``
     - ``u_fir_b``, ``u_fft_b``
     - 84 to 120
     - 2 to 45
     - 1,517
     - 8,257, 6,411
     - 82.1 %
     - 13, 17
     - 56, 75
   * - ``cap_b``
     - ``u_cap_b``
     - 121 to 124
     - 2 to 45
     - 164
     - 823, 432
     - 62.7 %
     -
     -
   * - ``engine``
     - ``u_engine``
     - 2 to 79
     - 47 to 93
     - 3,432
     - 21,512, 17,667
     - 78.4 %
     - 88, 111
     -
   * - ``norm``
     - ``u_norm``, ``u_ring``
     - 80 to 106
     - 47 to 67
     - 540
     - 3,316, 2,741
     - 76.8 %
     - 3, 13
     - 8, 58
   * - ``boxcar``
     - ``u_boxcar``
     - 80 to 106
     - 68 to 93
     - 648
     - 3,939, 2,630
     - 76.0 %
     -
     - 10, 21
   * - ``sifter``
     - ``u_sifter``
     - 107 to 124
     - 47 to 77
     - 522
     - 3,135, 1,192
     - 75.1 %
     -
     -
   * - ``cutout``
     - ``u_cutout``
     - 107 to 124
     - 78 to 88
     - 180
     - 1,103, 772
     - 76.6 %
     - 2, 7
     -
   * - ``sram_b``
     - ``u_sram_b``
     - 107 to 124
     - 89 to 93
     - 90
     - 519, 497
     - 72.1 %
     -
     -

LUT counts the LUT sites of the packed netlist, two for each distributed RAM write port
included. The clock and reset unit, the reset and pipeline copies of the top level that feed
no listed unit, and the I/O cells are not confined.

Cells and units
---------------

Synthesis flattens most of the design and names each cell after a wire on one of its pins,
so a name alone can point to the next unit. A cell is given to a unit by the first rule that
applies:

1. its source file is used by one top-level instance only (the scope cells of the
   synthesized netlist list the source file of every flattened instance);
2. its name is that of the wire it drives, and that wire lies in a unit;
3. most of its neighbours on nets of up to 32 cells belong to one unit.

A carry chain or a distributed RAM is placed as one cluster, so all of its cells go to the
unit of most of them. A reset or pipeline copy of the top level goes with the unit it feeds
(``u_sys_rst_engine`` with ``u_engine``). Of 109,855 logic cells and hard blocks, 15 are
left to no unit.

Placement
---------

The placer is held to three regions for block RAMs, as in the hard-block floorplan that
routed on commit dd8a41c (run record *Full place and route after the DSP-block split and the
area cuts*), and to DSP blocks of one clock each for the multipliers. The four multipliers
of a DSP block share its clock lines, and nextpnr times every multiplier register from
``CLK0`` also after it has moved a second clock of the block to ``CLK1`` (finding L1), so the
24 ``sys`` multipliers of ``u_norm`` and ``u_boxcar`` take seven blocks of their own (28
sites: columns 49, 58 and 69 of DSP rows 34 and 58, and column 58 of row 10). The ``chan``
multipliers take the other 32 blocks, those of each channelizer the 64 sites on its side
of column 49, and the power unit's squares any of them. A floorplan of this kind did not
route while each channelizer had 60 multipliers; with 47 it has 17 sites to spare.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Multipliers and block RAMs of
   * - ``chan_a``
     - 0 to 60
     - 0 to 59
     - ``u_fir_a``, ``u_fft_a``
   * - ``chan_b``
     - 61 to 126
     - 0 to 59
     - ``u_fir_b``, ``u_fft_b``
   * - ``centre``
     - 30 to 96
     - 0 to 59
     - block RAMs of ``u_coef``, ``u_power``, ``u_norm``, ``u_boxcar``

The plan was applied in two ways, and neither is kept (run record *Unit floorplan of the
whole device*). nextpnr's static placer spreads the netlist by wirelength and density before
it looks at any region, and only its legalizer honours regions. With the logic confined,
the legalizer, which beyond a radius of two tiles displaces placed cells to pull far ones
in, did not finish in 8 to 28 minutes, also with each region reaching 4 or 12 tiles into
its neighbours. Registers bound inside their regions before placement drew the logic in and
legalized at once, but nextpnr 0.11.1 then stopped with an assertion in its annealing
refinement. With only the hard blocks confined to the rectangles of the plan, both seeds
placed, but the router had twice the overused wires of the hard-block floorplan after five
iterations (22,411 and 25,292 against 9,968 and 11,303 on seeds 1 and 2).

The floorplan fails before placement when a unit of the layout has no cells, when a region
is less than 15 % free, when a carry chain is longer than its region is wide (a chain runs
along one row, four ``CCU2C`` to a tile), or when the hard blocks cannot all find sites. They
are faults of the plan, which the placer is not held to.
``tests/cases/floorplan_bad.v`` has the first, third and fourth of these faults, and the
``flow-reports-bad`` test requires each to be reported.

Placement picture
-----------------

``flow/pnr.sh`` draws every seed's placement with ``scripts/placement_png.py``. Each unit has
its own colour, named in the legend at the right, and the regions of the plan are drawn as
outlines with their names, so the picture shows how far each unit lies from its region. Block RAMs are black and multipliers magenta.

The picture below is the routed placement of seed 1 with the three hard-block regions
(the four-seed run of dd8a41c, netlist of the same RTL), drawn with the regions of the
plan. The engine fills most of the left two thirds of the die, over the plan's regions of
the first channelizer, the top SRAM controller and the centre units.

.. image:: floorplan-placement.png
