Build flow
==========

The image is built from ``frb_top`` in the full configuration by Yosys and nextpnr-ecp5 for
the LFE5U-85F, speed grade 8, in the CABGA756 package. Every step writes to ``build/flow``
and nothing it produces is committed.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
   * - ``make synth``
     - ``flow/synth.sh``: every file under ``rtl`` with ``SYNTHESIS`` defined, then
       ``synth_ecp5 -nowidelut`` to ``build/flow/frb_top.json``, then the fanout report
       ``build/flow/fanout.txt``
   * - ``make floorplan``
     - nextpnr packs the netlist and runs ``flow/floorplan.py`` alone, which prints the
       regions and the cells of every unit to ``build/flow/floorplan.txt`` and fails on a
       floorplan fault (*Floorplan*)
   * - ``make pnr SEED=n``
     - ``flow/pnr.sh n``: nextpnr with ``constraints/frb.lpf``, the floorplan
       ``flow/floorplan.py``, the static placer, router1 and seed n, then
       ``scripts/pnr_report.py``, ``scripts/check_crossings.py``,
       ``scripts/check_pulls.py`` (every ``PULLMODE`` of the LPF set on its pin in the
       routed configuration) and a placement picture, all in ``build/flow/seed<n>``
   * - ``make bit SEED=n``
     - ``ecppack --compress`` of the routed configuration of seed n
   * - ``make full``
     - synthesis, seeds 1 to 4 side by side on three threads each, the report and crossing check
       of each seed, and the bitstream of the committed seed
   * - ``make synth-check``
     - synthesis, the pin check and ``nextpnr --pack-only`` in ``build/flow/check``, for CI
   * - ``make io-pnr``
     - ``flow/io_pnr.sh``: the io units and ``chan_join`` alone behind the real ports
       (``io_pnr_top``), placed and routed with every clock constraint raised by a third, in
       ``build/io/pnr``, with a raised copy of the LPF for each seed (``SEED``, and
       ``SYNTH=0`` to reuse the netlist); the crossing check is left to the full flow,
       because it finds each clock by its planned frequency

A release is judged on seed 1, the committed seed. It is set once, as ``COMMITTED_SEED``
in ``mk/flow.mk``, and ``make pnr`` uses it when no ``SEED`` is given.
``make full`` passes when the committed seed passes and at least one of seeds 2 to 4
passes. A seed passes when nextpnr exits normally and both its report and its crossing
check pass. All four results are printed either way.

nextpnr runs without ``--lpf-allow-unconstrained`` and without ``--timing-allow-fail``, so
an unplaced port, a missed clock or a hold violation makes it fail. A seed takes about
35 minutes on three threads, 20 for placement and 12 for routing (run record *Full place
and route with the hard-block floorplan*).

CI stops after packing because placing and routing the whole design takes far longer than
the CI budget of the project. Packing still maps every cell to the device, checks that the
design fits its resources and places every port on its LPF site.

Floorplan
---------

``flow/floorplan.py`` runs inside nextpnr before placement. It derives a region for every
unit from the pins, the hard-block rows and the size of each unit in the packed netlist,
prints and checks this plan, and confines the multipliers and block RAMs of the
channelizers and the centre units to three regions of the die (*Floorplan*). The flow
check fails when ``flow/pnr.sh`` runs nextpnr without the floorplan, or when the floorplan
names a unit that is not an instance of ``frb_top``.

The multiplier regions of neighbouring units overlap, so a DSP block can hold a ``sys``
multiplier of the normalizer or the boxcar unit next to a ``chan`` multiplier of an FFT.
nextpnr then moves one of the two clocks to ``CLK1`` but still times every multiplier
register of the block from ``CLK0``, and ``scripts/check_crossings.py`` reads each moved
multiplier's real clock from the routed netlist (run record *sys and chan crossings reported
on multiplier inputs*). Floorplans that kept the two clocks in DSP blocks of their own did
not route in any of fourteen runs (run record *Full place and route after the DSP-block
split and the area cuts*), so the mixed blocks remain. A multiplier without internal
registers uses no clock line of its block, and nextpnr times its path from fabric register
to fabric register on the right clock (run record *Unit floorplan of the whole device*).

Synthesis keeps ``pfb_fir`` and ``fft_real512`` as modules of their own. Flattened, the two
polarizations had identical control registers, which Yosys merged, so one register drove
logic on both sides of the die.

Fanout report
-------------

``scripts/fanout_report.py`` reads the synthesized netlist, follows the nets into the
modules that synthesis keeps, and writes ``fanout.txt`` next to it. It lists the 30 nets
with the most load pins, each with its number of loads, the number of top-level units that
the loads lie in, the loads split into clock, reset, enable and data pins, and its driver.
Clock nets, whose loads are mostly clock pins, are listed apart. A cell's unit is found as
in the floorplan, from its source file or from the wire it drives.

Place and route report
----------------------

``scripts/pnr_report.py`` reads the report JSON and the log of nextpnr and prints these
sections. It fails when a section is missing, when the log does not end normally, or when
any check below fails.

.. list-table::
   :header-rows: 1

   * - Section
     - Check
   * - achieved frequency per clock
     - at least the constraint, at least five timed clocks, and one from each of
       ``adc_a_clk``, ``adc_b_clk`` and ``rgmii_rxc``
   * - constraint per clock
     - every timed clock traced to an LPF ``FREQUENCY`` or a PLL-derived constraint of the
       same frequency
   * - utilization
     - logic cells, flip-flops, block RAM, multipliers, PLLs, clock buffers and I/O
   * - hold
     - no hold violation in the timing analysis after routing, which must be present

A clock without a constraint is timed by nextpnr at its default target of 12 MHz and
passes, so the report traces every clock of the report JSON back to a constraint in the
log. A global buffer renames its net (``$glbnet$`` in front) and an I/O buffer appends a
suffix (``$TRELLIS_IO_IN``), and the trace removes both.

nextpnr prints hold violations (``N Hold/min time violations``) only when there are some,
so a clean log has no hold line at all. The report therefore counts the hold check as run
only when the log contains the timing analysis that follows routing. nextpnr checks hold
with zero clock skew and does not time paths from the pins.

Clock crossings
---------------

``scripts/check_crossings.py`` reads the log of a routed run. For every ordered pair of
clocks it takes the worst routed delay that nextpnr prints after routing, maps each clock
net to its domain in the clock table of *Clocks and resets*, and compares the delay with
the shorter of the two periods. Paths from or to a port (``<async>``) are listed and not
checked.

When the log shows that nextpnr moved a multiplier clock inside a DSP block, the check also
reads the routed netlist (``placed.json`` next to the log, or ``--netlist``), because
nextpnr then times those multipliers against the wrong clock (*Clocks and resets*,
section *Routed delay bound*). The ends of the reported path of each pair are traced to
their real clocks, and a path that stays inside one domain is checked against that
domain's period. Each failure is reported with its tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Fault
   * - ``log``
     - no end of routing, no timing analysis or delays after it, or no reported path for a
       pair that a mistimed multiplier can take part in
   * - ``plan``, ``clock``
     - a clock table that cannot be read, or a clock net that cannot be traced to a domain
   * - ``bound``
     - a crossing whose delay reaches the shorter of the two periods
   * - ``unlisted``
     - a routed crossing between two domains that no row of the crossing table lists
   * - ``netlist``
     - moved multiplier clocks without a readable routed netlist of the same run
   * - ``untimed``
     - a multiplier whose clock pin is not timed and whose ``CLK0`` has no clock of the plan
   * - ``intra``
     - a reported path inside one domain that is longer than that domain's period, or two
       connected multipliers of one domain that nextpnr times as another clock whose worst
       path is longer than their own period
   * - ``masked``
     - a reported path that is not a crossing of its pair and reaches the pair's bound, so
       the crossings behind it are not bounded
   * - ``hidden``
     - a register of another domain that reaches a mistimed multiplier through logic, a
       crossing that nextpnr times as one domain

Flow settings
-------------

``scripts/check_flow.py`` reads the flow scripts, the make fragments, the LPF and the two
documents, and fails on any of these faults, each reported with its tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Fault
   * - ``device``, ``package``, ``speed``
     - a nextpnr run without ``--85k``, ``--package CABGA756`` or ``--speed 8``, or with
       another device
   * - ``placer``
     - a placing nextpnr run without ``--placer static``
   * - ``seed``
     - a fixed seed other than the committed one, a committed seed that differs from this
       document or is not run by ``make full``, or a full run that does not require it
   * - ``floorplan``
     - a full run without ``--pre-place``, a floorplan that is missing or assigns no unit,
       or a unit of the floorplan that is not an instance of ``frb_top``
   * - ``widelut``
     - ``synth_ecp5`` without ``-nowidelut``
   * - ``allow``
     - any option containing ``allow``, or ``--force``, in a flow script or make fragment
   * - ``frequency``, ``unplanned``, ``unclocked``
     - an LPF ``FREQUENCY`` that differs from the clock table, that names a port with no
       row in it, or a clock port of the table without a ``FREQUENCY``
   * - ``missing``
     - a file, a tool run or the clock table not found

Every script in ``flow`` and every fragment in ``mk`` is scanned, including the
out-of-context runs of the units.

Tests
-----

.. list-table::
   :header-rows: 1

   * - CI test
     - Input
     - Pass condition
   * - ``flow-settings``
     - the committed flow, then ``tests/cases/flow_bad``
     - the committed flow passes, the bad flow fails with each of its ten tags
   * - ``flow-reports-bad``
     - ``tests/cases/crossings_bad.log``, ``crossings_unrouted.log``, ``crossings_remap``,
       ``crossings_remap_bad``, ``pnr_bad``, ``pulls_good.config``, ``pulls_bad.config``,
       ``floorplan_bad.v``
     - The crossing check fails on a delay over its bound, an unlisted pair, an unknown
       clock and a log without routing. With moved multiplier clocks it passes two paths
       inside ``sys`` and ``chan`` that nextpnr reports as crossings and fails without the
       netlist. It fails on an over-long path inside ``sys``, the crossings that this path
       hides, a real crossing over its bound, a crossing into a mistimed multiplier and two
       ``sys`` multipliers that nextpnr times as ``chan``. The
       report fails on a clock without a constraint and on two hold violations. The pull
       check passes the MDIO pin with its pull-up and fails it without. The floorplan fails on
       a missing unit, a carry chain wider than its region and more block RAMs than the
       device has.
   * - ``synth-check``
     - the design
     - synthesis, pin check and packing succeed
   * - ``shared-builds``
     - the make rules, then ``tests/cases/shared_builds_bad``
     - every file that the sub-makes of two CI tests can build is a prerequisite of both
       result targets, so the top-level make builds it once before either runs; the bad
       rules fail on their undeclared binary

The bad cases are cut-down logs and copies of the flow files with faults planted by hand.
They test the checks, not the design.

Placement picture
-----------------

``scripts/placement_png.py`` draws the placed cells of ``placed.json`` as a PNG, one colour
per unit with a legend naming each, block RAMs in black and multipliers in magenta, and
outlines the regions of the floorplan with their names. Given the synthesized netlist, it
finds each cell's unit as the floorplan does. This is the floorplan of the run.
