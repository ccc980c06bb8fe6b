Floorplan
=========

Corvo-JD is an L-shaped block. Its die is drawn as the bounding rectangle, and the notch at the
northeast corner, which belongs to the channel-estimation processor's memories, is blocked on
every routing and cut layer, carries no placement row and is covered by a placement blockage. The
nine SRAMs sit along the data flow: the MAC memories on the north edge above the MAC zone, the
matched-filter pair in the middle of the west part, the Gram banks on both sides of the DFE
channel below the inside corner, and the soft-decision memory on the south edge. The scripts in
``flow/`` find every object by query, so the same floorplan follows any change of the outline.

Outline
-------

Utilization is taken over the L: standard cells with taps, plus macros, divided by the L-shaped
core area. The target is 45%. With a placed cell area A (scan flops, repair buffers and taps
included) and the macro area M, the L needs

.. math::

   L = \frac{A + M}{0.45}

The notch takes a third of the width and two fifths of the height, so the L is 13/15 of its
bounding box. The box keeps the plan's aspect ratio of 1.335. The core is snapped to whole sites
(0.46 um) and rows (2.72 um), the notch edges are snapped the same way, and a margin of 5.52 um in
x and 5.44 um in y lies between the core and the die for the pins.

``flow/outline.py`` makes this derivation, and every stage reads it, so only the settings
``PLACED_CELL_AREA_UM2`` and ``UTILIZATION_L_PCT`` in ``flow/config.mk`` fix the outline. The
plan's first estimate was A = 0.50 mm2. The first placement of the complete RTL measured 0.865
mm2 of cells and taps in that outline, so A is now 0.88 mm2, with room for the larger die's
extra taps. In the outline below, ``make place`` on the same RTL then measured 0.841 mm2 of cells
and taps, 44.5% over the L, by ``scripts/check_floorplan.py`` on ``build/flow/5_place_dp.odb``.

.. list-table:: Outline for A = 0.88 mm2 and M = 2.467 mm2
   :header-rows: 1

   * - Item
     - Value
   * - L area needed
     - 7.438 mm2
   * - Die (bounding box)
     - 3,395.72 x 2,545.92 um
   * - Core
     - (5.52, 5.44) to (3,390.20, 2,540.48) um
   * - Notch (blocked on every layer)
     - (2,267.80, 1,531.36) to the die corner, 1,127.92 x 1,014.56 um
   * - Notch keep-out for cells and rows
     - (2,262.28, 1,525.92) to the die corner
   * - L core area
     - 7.436 mm2

OpenROAD's utilization and the sign-off figure ``utilisation_pct`` divide by the core rectangle,
so they read about 13% lower than the figure over the L. ``scripts/check_floorplan.py`` reports
the figure over the L and fails when it is more than three points from the target. Set
``PLACED_CELL_AREA_UM2`` from the cell and tap area that the check prints, then rerun from the
floorplan, when the RTL changes size.

Zones and macros
----------------

Port 0 of each SRAM has its pins on the south and west edges in R0. Port 1 is tied off and its
pins are on the north and east edges. The orientation of each macro turns port 0 toward the logic
that uses it.

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Zone
     - Orientation
     - Port 0 faces
   * - ``u_jch``
     - north edge of the west part, flush with the west and north core edges
     - MY
     - south (MAC zone) and east (address channel shared with ``u_wef``)
   * - ``u_wef``
     - north edge, 100 um east of ``u_jch``
     - R0
     - south and west
   * - ``u_mf0``
     - middle of the west part, lower of the pair
     - MX
     - north (pair channel) and west (despreader)
   * - ``u_mf1``
     - middle of the west part, upper of the pair
     - R0
     - south (pair channel) and west
   * - ``u_sd``
     - south edge, west of the Gram banks
     - R180
     - north (output logic) and east
   * - ``u_gram0``
     - west of the DFE channel, flush with the south edge
     - R180
     - north (pair channel) and east (DFE channel)
   * - ``u_gram1``
     - west of the DFE channel, above ``u_gram0``
     - MY
     - south and east
   * - ``u_gram2``
     - southeast leg, east of the DFE channel, flush with the south edge
     - MX
     - north and west (DFE channel)
   * - ``u_gram3``
     - southeast leg, above ``u_gram2``
     - R0
     - south and west

The DFE channel is 200 um wide and centred on the x of the inside corner, south of the notch.
The canceller and the solver are placed there, between the address sides of the two Gram pairs.
East of ``u_gram2`` and ``u_gram3`` a strip of about 340 um holds the control logic, beside the
cfg pins. The loader is placed at the inside corner, under the parameter pins.

Each pair of facing SRAMs has a 100 um channel between its port 0 sides, more than the 60 um
minimum, and every macro has a 10 um hard placement blockage as its halo. The channels inside
the pairs carry soft placement blockages, because cells that fill them crowd the channel mouths
where global routing overflows. So do the channel between ``u_sd`` and ``u_mf0`` and the channel
east of both, between them and the west Gram bank: in run N1 the canceller filled them, and the
global route's overflow and the repair rounds' router violations gathered at the southeast corner
of ``u_mf0``, where the two meet (runs/rejected_run.rst). Every macro lies on the manufacturing grid and on the site and
row grid.

The global router divides the die into cells of 6.9 um from the origin. An SRAM blocks met1 to
met4, so a routing cell that the macro covers except for a sliver has no capacity, and every pin
in it overflows. ``flow/macro_place.py`` therefore moves each macro from its zone position by up
to 15 sites and 12 rows until each edge with port-0 pins covers about 0.8 um of the routing cell
that holds the pins, a position that routes cleanly on this kit. In the first placement the
edges of ``u_jch`` and ``u_wef`` covered 5 to 6 um of their cells, and global routing overflowed
along them. A macro that moves off a core edge leaves a strip narrower than 14 um, which holds
no row.

Pins
----

Pins lie on the routing tracks, on met3 on the east and west edges and on the notch's vertical
inner edge, and on met2 on the south edge and the notch's horizontal inner edge.

.. list-table:: Pin sides
   :header-rows: 1

   * - Interface
     - Side
   * - ``ant_*`` (136 pins)
     - west, from the lower MF macro's bottom to 40 um below ``u_jch``
   * - ``prm_*`` (35 pins)
     - the notch's two inner edges, half on each, next to the inside corner
   * - ``sym_*`` (67 pins)
     - south, at 3 um spacing, ending 20 um west of ``u_sd``
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n`` (109 pins)
     - east, below the notch
   * - ``core_clk``, ``core_rst_n``
     - south, in the channel between ``u_sd`` and ``u_gram0``
   * - ``scan_*``, ``test_mode``, ``scan_en`` (34 pins)
     - south, west of the ``sym`` pins

Power grid
----------

The grid has met1 rails of 0.48 um along the rows, met4 straps of 1.6 um at a pitch of 108.8 um,
and met5 straps of 3.2 um at a pitch of 54.4 um, each pitch counted between straps of one net.
The met5 straps are the block's supply pins (``VPWR``, ``VGND``). The met4 straps stop at each
macro's halo. The met5 straps cross the macros and connect to the SRAM's own met4 supply pins
(``vccd1`` on ``VPWR``, ``vssd1`` on ``VGND``). No strap enters the notch.

The static drop is held to 2.5% of the supply for each rail, 45 mV at the typical corner's
1.80 V. The top level's grid also drops some of that budget, so the block's own grid is sized for
about half of it. Each SRAM draws 8 mW. The standard cells were estimated at 53 mW by
``report_power`` on the first placement of the complete RTL, with every net toggling in 10% of
the cycles, and 60 mW is used here. This is an estimate, and the sign-off power check with the
workload's activity replaces it.

The derivation assumes that each met5 strap is fed only at the block's west and east edges, the
worst case for the abutting top-level grid. The sheet resistances are those of the technology LEF
(met1 0.125, met4 0.047 and met5 0.0285 ohm per square). A strap of length l that carries a
current i per unit length and is fed at both ends drops i r l² / 8 at its middle, where r is its
resistance per unit length.

.. list-table:: Static drop of one rail
   :header-rows: 1

   * - Part
     - Current
     - Drop
   * - met5 strap across ``u_sd``, ``u_gram0`` and ``u_gram2`` (3,396 um, 30.2 ohm)
     - 2.2 mA (1.7 mA of SRAMs, 0.5 mA of cells)
     - 8.4 mV
   * - met4 strap between two met5 crossings (54.4 um), cells at 60% local density
     - 0.13 mA
     - under 0.1 mV
   * - met1 rail between two met4 straps (108.8 um)
     - 7 uA
     - under 0.1 mV
   * - Total
     -
     - about 9 mV (0.5%)

The met5 pitch is what the budget sets. At 108.8 um the same strap would drop 17 mV, and cells
that crowd into one band, such as the MAC zone, raise it further. At 54.4 um the block keeps
most of the 45 mV for the top level and for such crowding. Where the sign-off check feeds the
grid over the whole length of the met5 pins, it reads a lower figure than this table.

Rows and taps
-------------

Rows are cut at the notch keep-out, and ``cut_rows`` removes rows under each macro and its halo
and every row shorter than 14 um. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every
14 um along each row, so every cell lies within the kit's distance of a tap.

Placement
---------

Global placement is timing-driven. The placer weights the nets of the worst paths by their slack
(Timing-driven placement survey, section 3.1). While it runs, the paths from and into the solver's
decision registers are held to the period less the loop's 2.5 ns reserve and the setup
uncertainty, so that the loop's nets rank first. The target density is 0.55. The CI run places by wire length alone
(``make flow-ci`` sets ``GP_TIMING_DRIVEN=0``), because the timing-driven mode takes about 20
minutes at this size.

The timing-driven placer removes buffers while it repairs, and it removes the wrappers' strong
drivers of the SRAM address and mask pins with them. After global placement
``flow/sram_drivers.py`` therefore puts a ``sky130_fd_sc_hd__buf_12`` in front of each of these
116 pins again, under the wrapper's instance name, and places it just outside the macro's halo
across from its pin. Legalization leaves each driver within about 18 um of its pin (cell centre
to pin centre), because the 10 um halo lies between them.

After global placement the flow stitches the scan chains, buffers the ports, repairs slew,
capacitance and fanout, repairs setup on the placement estimate and legalizes the cells. That
session leaves ``scan_en`` free, so that its net, which reaches every flop, is buffered. The
reports in ``build/flow/reports/`` give the setup paths, the paths from and into the decision
registers, the electrical checks, the slew at each SRAM address and mask pin and the global
routing congestion. ``make picture`` draws the placement with the registers coloured by unit.

Scan chains
-----------

After the floorplan, ``flow/scan.py`` swaps every flop for its scan twin under the same name
(``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``, ``dfstp`` to ``sdfstp``), with ``scan_en`` on
SCE and the flop's own output on SCD. After global placement it stitches 16 chains by placement.
The flops of each clock are ordered along a Hilbert curve over the die, and the ``core_clk`` flops
are cut into chains 0 to 14 of equal length. Chain 15 holds the ``cfg_clk`` flops and is the
shorter one. The two stages of each synchronizer stay next to each other in their chain, first
stage first, so no chain ends on a first stage. ``scan_in[i]`` feeds chain i and its last flop
drives ``scan_out[i]``. ``build/flow/reports/scan_chains.json`` lists the length, clock and end
flops of each chain.

Clock tree
----------

``make cts`` builds both clock trees itself from ``clkbuf_16`` cells, without the tree builder.
Every stage of ``clkbuf_16`` costs 0.3 to 0.6 ns at ss_100C_1v60, and with 5% derates every
nanosecond of insertion that launch and capture do not share costs about 0.1 ns of setup, so the
tree has as few levels as the sinks and the distances need, and delay for balancing is added as
high in the tree as possible.

The ``core_clk`` tree has the following parts:

#. A root buffer at the ``core_clk`` pin drives one wire to a hub at the mean of the branches'
   roots. Beside the hub stands one branch driver for each clock gate and for each of six groups
   of ungated registers. The groups are found by k-means, since the ungated registers lie all
   over the die.
#. Each ``sdlclkp`` gate is moved to the centre of its registers, and its branch driver's wire
   runs to it. The gate drives the first-level buffers of its branch, which stand beside it, and
   each of them drives its own wire to its part of the branch. A group of ungated registers is
   built in the same way from the hub.
#. Below the first level, each part is divided by k-means into up to ``CTS_FANOUT`` parts, each
   with a buffer at its centre, until the leaves hold at most ``CTS_LEAF_SINKS`` registers and
   span at most ``CTS_LEAF_SPAN_UM``. Every register of a branch sits at the same depth, and
   every branch has at least two levels.

The SRAM clock pins are taken off ``core_clk`` first. Each clock pin, ``clk1`` of the tied-off
port included, gets a ``clkbuf_4`` just outside the halo beside the pin, which hangs on the net
that feeds the nearest ungated leaf buffer. Where that leaf lies more than 150 um away, a
``clkbuf_16`` beside the driver of that net takes the long wire, fed from the net one level up.

``cfg_clk`` reaches 41 registers beside its pin. A root buffer at the pin drives their leaf
buffers, and the delay that aligns ``cfg_clk`` with ``core_clk`` goes ahead of that root, in the
shorter tree, where every ``cfg_clk`` register shares it.

Balancing is done at the slow corner with ``clkbuf_4`` delay buffers of about 0.2 ns. The latest
branch mean sets the target. Each branch is delayed ahead of its driver at the hub, and then each
first-level part ahead of its own buffer, until its mean is within ``CTS_MATCH_NS`` (0.1 ns) of
the target. The tree is then legalized, which moves the gates and spreads the stacked buffers,
and balanced once more against the same target. A branch or part that legalization made late
loses delay buffers in that round. No delay buffer is placed ahead of a leaf buffer.

The constraints are then read again with ``clock_tree_built`` set, so that the port budgets
count from each clock's mean register arrival at each corner. Repair runs at both corners with
``scan_en`` free, as at placement, so the shift paths get hold buffers too. The hold margin is
0.05 ns. For the setup repair alone, the paths through the solver's decision registers are held
to the period less the loop's reserve, as in global placement. That repair strung up to 19
buffers in series on single nets, so every repair buffer that drives or is driven by another one
is removed again before hold repair (``runs/route_first.rst``).

The stage prints the loop slack, the worst register clock-pin slew and each SRAM clock pin's
arrival and slew. ``build/flow/reports/6_cts_clock_pins.txt`` lists the slew at every register
clock pin and ``6_cts_sram_clocks.txt`` the SRAM pins. The figures below were measured at the
end of ``make cts`` on the placement estimate, macros and clock gates left out, in run C9 (the
stage with the tree builder and leaf padding) and in run C9f (this stage, on the same placement), both on the placement
of run D9. The SRAM models are typical only, so the figures at the SRAM pins are estimates.

.. list-table:: Clock figures after the tree stage at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - Run C9
     - Run C9f
   * - ``core_clk`` register arrival, mean
     - 5.279 ns
     - 3.173 ns
   * - ``core_clk`` register arrival, earliest to latest
     - 5.145 to 5.655 ns
     - 2.968 to 3.384 ns
   * - ``cfg_clk`` register arrival, mean
     - 5.215 ns
     - 3.244 ns
   * - SRAM ``clk0`` arrival, earliest to latest
     - 5.226 to 5.353 ns
     - 3.001 to 3.153 ns
   * - Clock buffers
     - 2,911
     - 715
   * - Worst register clock-pin slew
     - 0.144 ns
     - 0.174 ns
   * - Setup WNS after repair
     - -0.804 ns
     - -0.353 ns
   * - Hold WNS after repair, ff_n40C_1v95
     - +0.049 ns
     - +0.052 ns

In run C9f the spread of ``core_clk`` arrivals (0.416 ns) is still above the 0.4 ns of the
clock plan. The latest registers sit in small far parts of a branch, and the delay buffers
balance each part only to within about 0.1 ns. The worst setup path runs from
``u_canc.init_upper_q_reg``, which is clocked 3.42 ns late, to the solver, clocked 2.89 ns early,
and the two share only the root buffer (0.06 ns of pessimism removed). The slews are those of the
slow corner, and 316 register clock pins lie above 0.15 ns there, so the typical-corner limit
has not been checked on this tree. These figures rest on the placement estimate, and the routed
tree of run C9f has not been measured.

Routing
-------

Signals route on met1 to met4 and the clock nets on met3 and met4. ``make route`` first routes
globally with met1's capacity halved. Without any adjustment the global router put most wires
on met1 and met2, and detailed routing then began with about 92,000 violations, mostly met1
shorts. Adjustments on every layer rounded the few tracks of the gcells at the SRAMs' pin edges
down to none. With the pin edges aligned to the gcells (section Zones and macros), the met1 adjustment
alone gave no overflow in run D6. After global routing the flow repairs slew and capacitance on the routed
parasitics at both corners, then hold, routes the changed nets again and places diodes
(``sky130_fd_sc_hd__diode_2``) on the nets that break the antenna rules by a margin of 30%. Setup
is repaired after the tree only, because setup repair on the routed parasitics had not finished
its first pass over about 700 endpoints after 25 minutes. The SRAM views that the flow reads give
each input pin a gate area, so the nets into the macros are checked too.

Before detailed routing the empty sites are filled with decap cells and fill cells, so that the
router keeps its wires clear of them. Nets that still break the antenna rules after detailed
routing get diodes in place of fill and are routed again, for at most four rounds. An SRAM input
whose net is still over the ratio after them gets a buffer outside the halo beside its pin, and
the rounds run once more, because diodes did not bring a net with a long met3 run into an SRAM
pin under the ratio in run N2 (runs/rejected_run.rst).

``make final`` writes the routed database, DEF and netlists, extracts each corner with the kit's
rules (maximum RC at the slow corner, minimum RC at the fast one) and reports timing on those
parasitics. ``flow/gds.py`` then streams the DEF with KLayout, with the LEFs named on its
command line, merges the kit's cell and SRAM layouts, and fails when a cell has no layout or a
via of the DEF is missing from the result.

``make views`` writes the hand-off views into ``build/flow/views/``: the GDS, the netlist with
and without supply pins, the SPEF and a Liberty timing view at each corner, and the abstract.
Each timing view is written in a session with only its own corner loaded and with the outside
drivers left out, so that the view holds neither the other corner's clock-to-output nor the
clock port's driving cell. The abstract obstructs every used layer over the L only, so the notch
stays free for the neighbour's memories.
