Kearney-ICP layout flow
=======================

The block is built from RTL to GDS by one script per stage. Each stage reads the database of the stage
before it and writes its own checkpoint into the build folder as a database, a DEF, a Verilog netlist and the
constraints it held (``build/N_stage.odb``, ``.def``, ``.v`` and ``.sdc``). The scripts keep to OpenROAD's
commands. The tools that run them, and each tool's own commands, are listed in *Tools* (``tools/``).
Figures below name the build that gave them, as recorded in the run records. B6 is the sign-off build of
*Sign-off closure* (commit edf938a), and R10 the last build of *RC fit and stage margins*.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Stage
     - Checkpoint
     - Work
   * - Technology set-up
     - ``tech/``
     - Cell lists, tracks, per-layer RC and the macros' views, written from the installed kit (section
       Technology set-up)
   * - Synthesis
     - ``1_synth``
     - Netlist at the slow corner, every register under its RTL name and polarity, every cell named by its
       unit, scan cells barred
   * - Floorplan
     - ``2_floorplan``
     - Outline, macro columns with halos and channel blockages, pins, tap cells, power grid, the swap of
       every flip-flop for its scan twin with ``SCE`` on ``scan_en``, and the unit regions (section Unit
       regions)
   * - Global placement
     - ``3_place``
     - SRAM read-data capture flip-flops fixed beside the macros, timing-driven placement within the unit
       regions, which are then released, spare cell clusters, scan chains stitched by location, port
       buffers, repair, legalization
   * - Detailed placement
     - ``4_detail``
     - A strong driver fixed at every switching SRAM address, mask and control pin and a ``buf_4`` at every
       write-data pin, a tie cell beside each macro's port 1 pins where a site lies within reach, each SRAM
       port 0 clock gate fixed facing its macro's clock pin and every other clock
       gate moved to the centroid of its loads, then repair and legalization
   * - Clock tree
     - ``5_cts``
     - One tree for each clock, the reset tree (section Reset tree), constraints read again against the
       built trees, setup repair, recovery of spare slack as area, hold repair
   * - Global route
     - ``6_groute``
     - Global route, antenna diodes, repair on the routed estimate with recovery of spare slack as area,
       and a fresh global route of the whole design
   * - Detailed route
     - ``7_route``
     - Detailed route of the global route's netlist and placement, with no repair, then fill and extraction
   * - ECO
     - ``8_eco``
     - Repair of slew, setup and hold on the extracted routed wires, with the untouched cells locked, and
       incremental routing of the nets it changes; then an electrical close-out that sizes up the driver of
       every net within 5% of a slew or load limit (or splits the net where the driver is at its largest
       drive) and routes again, until extraction leaves none
   * - Final
     - ``9_final``
     - Each hole in the routed met1 to met4 under the PDK's minimum hole area (rules m1.7 to m4.7), which
       the router's own check passes, filled with the metal of the net round it (``scripts/metal_holes.py``
       finds them on the ECO stage's DEF); checkpoint written before extraction, then extraction at each
       corner (``9_final_slow.spef``, ``9_final_fast.spef``) and the final reports
   * - GDS
     - ``9_final.gds``
     - The final DEF streamed with the layouts of the cells and the SRAM macros
   * - Views
     - ``views/``
     - Abstract, timing models, parasitics, mode constraints, netlist and GDS for the chip
       (*Kearney-ICP integration notes*, section Hand-off views)

After setup repair, the clock tree and global route stages size cells down wherever slack exceeds the
stage's margin, so that the area that earlier stages spent on paths the new wires no longer need is given
back. Without it the clock-gated design took 46.9% of the free core, over the outline's point around 45%
(run *Power recovery*).

Placement repairs setup at the slow corner alone. From the clock tree on, every stage loads the slow and
the fast corner, so that hold is repaired at the fast one. The SRAM has a typical timing view only, which
both corners read.

Each stage reports its timing into ``build/reports/N_stage_timing.rpt``, and the stages from the clock tree
on report the clock trees and the reset tree as well. The clock report gives each tree's levels, its
buffers and inverters and how many of them drive one pin, then insertion and skew at each corner, each gate
branch's offset from the clock's mean and each gate's lead. A stage ends with an error when a constraint
matches nothing, a register is unclocked, an endpoint is untimed, a macro is illegal or a supply pin is open.
An unclocked register pin passes only when its net leads back to a tie cell through buffers and inverters,
which is the case of the SRAMs' port 1 clock. The stage log counts those pins and names the drivers of any
other.

Unit regions
~~~~~~~~~~~~

The floorplan sets where the units live, so that the arrangement does not depend on the placer's draw.
Synthesis keeps every module for its name only (``set_keep_hierarchy -all -across``): logic is optimised
across the borders as in a flat run, the cells are then grouped into the modules, and the flat netlist
(``write_netlist -flat -paths``) names each cell by its unit, as in ``u_solver._12_``. The netlist has the
same 35,045 cells, of the same types and area, as the flat synthesis of release 2.0, and the floorplan finds a
unit's cells by the prefix of their names.

``unit_regions`` in the settings gives three regions, each a box found from the floorplan: the logic column
over the core height (solver, accumulator, gate, control, register block, bridge, bus slave, the core reset
synchronizer and two clock gates), the west band under the point buffer and index columns (intake,
transform, the point buffer's and the index's own cells and the intake's clock gate), and the east band
between the banks (search lanes, nearest merge and the search's clock gate). ``logic_band_reach`` lets the
logic region reach into the band on either side of the column. The layout tool's help and a trial on the
floorplan gave its behaviour:

- The global placer keeps a region's members in its boxes and closes every region to cells of no region
  (its note says so), which must find rows outside all of them; a region fuller than its target density
  stops it. So every cell that placement starts with joins a region: a cell of the top (inverters and ties
  between units) joins the region whose units its nets reach most, and the regions stop 20 um
  (``region_port_margin``) from the core edges where ports enter, for the buffers that the placer puts on
  port nets, which belong to no region. The placer's own repair buffers join their driver's region.
- The legalizer keeps members in their region, and its placement check fails every cell of no region
  inside one, the tap cells among them (8,589 cells on build L1), and the SRAM clock gates that the flow
  fixes at their pins outside the band.
- Repair's buffers take no region.

Regions are therefore a global placement constraint here. The global placement stage releases them once
the placer has drawn the units into them (``release_unit_regions``), and later stages move cells only by
legalization, so the arrangement stays. The floorplan and scan check reports each unit's share of cells in
its region on every DEF that it reads, and fails a judged unit (``region_judged_units``) under 95%; the
legalizer moves a few percent of a full column's cells past its edges once the regions are released. Its bad
input moves part of the solver into the west band. ``global_placement -routability_driven`` gave the same
layout, byte for byte at global route, as the default (builds E and F of *Logic column layouts*).

Scan
~~~~

The swap in the floorplan stage replaces each flip-flop by its scan twin under the same name, so that the
constraints and the equivalence check still find it. Stitching waits for the first global placement, because
it orders flip-flops by location. Every chain starts and ends at the west edge, beside its scan ports. The
flip-flops of ``core_clk`` are cut by height into sixteen slices of equal count, and chain k runs east along
slice 2k and back west along slice 2k + 1. The few units of ``fabric_clk``, all in the logic column, follow
the first flip-flop of a chain, and a lockup latch is placed wherever a chain passes from one clock to the
other. The stages of each synchronizer stay together in stage order, so a chain changes clock or ends only
behind a synchronizer's last stage or an ordinary flip-flop. Chains are then evened out to within one
flip-flop. On B6 the stage swapped 5,688 flip-flops into 8 chains of 711 with 16 lockup latches, and kept 7
synchronizers whole. The core reset synchronizer's last stage never ends a chain: the reset tree takes its
output net as feeding the scan bypass alone, so where a chain would end at it, it changes place with the unit
before it (chain 7 on build L1).

In the shift mode one tester clock drives both clock ports, so the places where a chain passes between the
clocks are synchronous paths with hold checks: each scan port against the other clock's reference, and each
lockup latch into the next flip-flop's scan input. The layout constraints time both modes at once on the
functional clocks and keep these hold checks, so hold repair pads the scan inputs, whose first flip-flops
are clocked later than the fabric clock's mean. A lockup latch's handoff is held one capture period earlier
than the functional clocks' edges would put it, since in shift its latch opens half a shift period after the
capture edge. Every other crossing keeps the functional bound and no hold check. ``make chain-crossings``
finds the crossings in the placed netlist and lists each with its hold and setup slack in both grades' shift
modes and in the layout constraints, failing on one without a hold check, and ``make chain-crossings-final``
does the same on the routed design with its extraction.

SRAM pins
~~~~~~~~~

Read data is captured beside each macro with no logic before the flip-flop. The global placement stage fixes
every capture flip-flop in the first free row outside the halo, centred on its ``dout0`` pin, and keeps the
net from repair (240 flip-flops on B6). The macro's address, mask and control pins allow 0.04 ns of slew,
which ordinary repair does not reach at the slow corner, so the detailed placement stage fixes a ``buf_16``
in the first free row slot facing each switching pin. Write-data pins get a ``buf_4``, because a write-data
bit runs from one register to six macros and repair leaves nets into a macro unbuffered. B6 has 328 of these
drivers. The address pins still read 0.064 to 0.080 ns at ss with a ``buf_16`` (B2), and are listed as
macro pins for sign-off with that reason.

The unused port 1 pins (``addr1``, ``csb1``, ``clk1``) are tied. The detailed placement stage gives each
macro a tie cell of its own in the free row slot that lies within 50 um of the most of its pins, held from
repair with its nets, and moves those pins to it. The other pins keep the tie net
that synthesis made, which repair buffers and the antenna repair can protect: a held tie net that ran round
the macro to ``addr1[0]`` broke the antenna rule on four macros (build R6). The stage log names the macros
with a tie of their own and the pins left on the shared net.

Spare cells
~~~~~~~~~~~

``flow/spare_cells.tcl`` runs in the global placement stage, after placement and before the chains are
stitched, so that the spare flip-flops join the chains like any other. It finds the logic column and the
band from the macros' boxes and places one cluster in the middle of the logic column at each height that
``spare_logic_rows`` gives, and one at the centroid of the flip-flops in the band under each macro column
(the column's middle where there are none). A cluster's cells,
the mix of ``spare_mix``, are set FIRM in free sites around the anchor, the largest first, so that
legalization moves the cells around them and not the cluster. The flip-flops take the ``core_clk`` port
net, the core reset net of the registers on it, ``scan_en`` and the cluster's tie cell on D. The gates take
the tie cell on every input, and they, the tie cell and its nets are held from repair. The floorplan and scan
check counts the clusters against the mix, fails a spare gate with an open input, and measures the reach from
each cluster's centre to the flip-flop centroid of every unit and of every band segment.

Reset tree
~~~~~~~~~~

The core reset leaves the two-flop synchronizer ``u_core_reset`` through its scan bypass, a multiplexer that
selects ``core_rst_n`` while ``scan_mode`` is high. The tree starts at the bypass output, so the same tree
carries the reset in every mode. It drives the asynchronous reset or set pin of every ``core_clk`` flip-flop
except the synchronizer's own: 1,114 pins, 1,034 ``RESET_B`` and 80 ``SET_B``. They lie in the logic column
and in the band, under the four macro columns (each counted with the channel to its east):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Logic column
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Pins
   * - ``u_regs``
     - 103
     - 219
     - 284
     - 155
     - 0
     - 761
   * - ``u_control``
     - 46
     - 91
     - 7
     - 30
     - 0
     - 174
   * - ``u_intake``
     - 70
     - 0
     - 0
     - 0
     - 0
     - 70
   * - ``u_solver``
     - 19
     - 12
     - 0
     - 0
     - 0
     - 31
   * - ``u_transform``
     - 17
     - 6
     - 0
     - 1
     - 0
     - 24
   * - ``u_search``
     - 0
     - 0
     - 0
     - 5
     - 14
     - 19
   * - ``u_bridge``
     - 9
     - 1
     - 0
     - 0
     - 0
     - 10
   * - ``u_accumulator``
     - 0
     - 0
     - 1
     - 0
     - 9
     - 10
   * - ``u_gate``
     - 0
     - 0
     - 0
     - 1
     - 9
     - 10
   * - ``u_voxel_index``, ``u_nearest``
     - 0
     - 0
     - 0
     - 1
     - 4
     - 5
   * - Total
     - 264
     - 329
     - 292
     - 193
     - 36
     - 1,114

Placement repair buffers this net for slew like any other. On release 1.0 that left 79 buffers after
detailed placement, strung in chains up to 17 deep, and on extraction the pins were reached 1.44 to 6.37 ns
after the bypass at ss. The clock tree stage
removes those buffers once the clock trees are built and builds the net again as a tree
(``flow/reset_tree.tcl``):

#. The pins are split into leaves of at most 28 (``reset_leaf_fanout``). Each group is cut across the longer
   side of its box, in the ratio of the leaves that fall on either side, until every group fits, so that the
   leaves are even and compact. The leaf buffers are split the same way into branches of at most 8, and the
   branches into trunks of at most 3.
#. Each buffer is placed at the centroid of its loads. A hub buffer at the centroid of the trunks drives
   them, and a root buffer beside the bypass drives the hub alone. The bypass lies at the north edge, and the
   drop from there into the band is the longest wire of the tree, so it is given a single load.
#. Every buffer starts as ``buf_4`` and grows one size at a time, up to ``buf_16``, until the slew at its
   loads is within 0.4 ns at ss (``reset_slew``). The rounds repeat until no buffer changes, since a larger
   leaf loads its branch more.
#. The buffers and their nets, the bypass output included, are set dont-touch and legalized.

Repair leaves the tree as built, and ``repair_design`` does not fix its slews. The aim of 0.4 ns keeps the
tree within the 0.75 ns that global-route repair holds on other nets, for the routed wires still to come.
The tree follows the clock trees, so that the clock tree builder sees the database of detailed placement
unchanged. Built ahead of them, it led the builder to a tree for ``core_clk`` 1.6 ns later at ss.

Five buffers at about 0.5 ns each, with the wire of the drop and the trunks, give about 3 ns from the bypass
output at ss. The tree on release 1.0's netlist:

.. list-table::
   :header-rows: 1
   :widths: 12 11 12 35 30

   * - Level
     - Buffers
     - Fan-out
     - Cells
     - Slew at the loads, ss (clock tree, final)
   * - Root
     - 1
     - 1
     - ``buf_16``
     - 0.581 ns, 0.991 ns
   * - Hub
     - 1
     - 2
     - ``buf_16``
     - 0.504 ns, 0.570 ns
   * - Trunk
     - 2
     - 2 and 3
     - ``buf_12``, ``buf_16``
     - 0.399 ns, 0.472 ns
   * - Branch
     - 5
     - 8
     - 1 ``buf_8``, 1 ``buf_12``, 3 ``buf_16``
     - 0.529 ns, 0.604 ns
   * - Leaf
     - 40
     - 27 and 28
     - 16 ``buf_8``, 21 ``buf_12``, 3 ``buf_16``
     - 0.402 ns, 0.416 ns

Every stage from the clock tree on writes ``build/reports/N_stage_reset.rpt`` beside its clock report, and
``make clocks`` writes one for the final database. It gives each level's cells, fan-out and worst slew, the
pins by kind and unit, the insertion delay from the bypass output to each pin (the late rising arrival,
which is the release, at ss) with its spread, and the worst recovery and removal slack at the pins. It fails
when no buffer stands below the bypass or any of them is not dont-touch, which means that repair has taken
the net. ``make reset-cases`` runs it on the placed database, which has no tree yet, and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Reset tree
   * - Insertion delay after the clock tree (min / mean / max)
     - 1.11 / 3.63 / 5.50 ns
     - 3.02 / 3.14 / 3.32 ns
   * - Insertion delay on extraction (min / mean / max)
     - 1.44 / 4.19 / 6.37 ns
     - 3.49 / 3.62 / 3.82 ns
   * - Worst recovery slack after the clock tree, on extraction
     - +2.760 ns, +1.985 ns
     - +4.931 ns, +4.469 ns
   * - Worst removal slack after the clock tree, on extraction
     - +0.161 ns, +0.259 ns
     - +0.803 ns, +0.899 ns
   * - Setup WNS after the clock tree, global route, on extraction
     - +1.378, +0.894, +1.206 ns
     - +1.528, +0.817, +1.274 ns
   * - Cells on the final database, fill and taps left out
     - 39,424
     - 39,161
   * - Sign-off recovery slack at ss, func and shift
     - +4.731 ns, +5.710 ns
     - +7.185 ns, +8.195 ns
   * - Sign-off setup slack at ss, func and shift, and hold slack
     - +1.292 ns, +4.192 ns, +0.102 ns
     - +1.445 ns, +3.825 ns, +0.103 ns

The flow's recovery slack counts from ``scan_mode``, which the layout constraints leave free, so it is
smaller than sign-off's in either mode. The stage WNS moves with what repair rebuilds at the global route,
more than with the tree: leaves of 20, 24 and 28 pins gave trees whose latest pin lay within 0.15 ns of each
other, and a setup WNS on extraction of +1.578, +0.852 and +1.274 ns. Leaves of 20 ended with 2,154 cells
more than leaves of 28. The drop from the root is the slowest net of the tree on extraction, and repair's
crosstalk estimate names it as a net that switching neighbours could disturb.

Rebuilding a stage
------------------

``make gds`` builds every stage in order, and ``make views`` the hand-off views from the final database. A
stage is redone when the content of one of its inputs or its command line changes, not when a file's date
does. Before each stage make writes a digest of the stage's inputs (their SHA-256 sums and the command) into
``build/digests/``, and replaces the old one only when the two differ. The stage depends on that digest
alone, so a checkout or a ``touch`` rebuilds nothing, and any real change rebuilds that stage and every stage
after it.

The stage settings, the load script and the constraints are inputs of every layout stage, and the settings
also of synthesis. An edit to ``flow/settings.tcl``, even to a comment, therefore rebuilds the block from
synthesis. The technology set-up is redone when ``flow/tech_setup.py``, ``flow/rc_scale.tsv``,
``PDK_ROOT`` or ``FLOW_HOME`` changes. ``CELL_AREA`` is part of the floorplan's command, so a planning
override rebuilds from the floorplan.

A whole build from the technology set-up to GDS took about 3.5 minutes on the clean rebuild of *Sign-off
closure*, with the layout stages on 4 threads.

Technology set-up
-----------------

``flow/tech_setup.py`` reads the installed kit and OpenROAD-flow-scripts' sky130hd platform at build time
and writes ``build/tech/``. It only restricts the kit. It chooses no cell sizes and sets no layer of its
own, and it stops on any pattern or file that the kit does not have. Every stage and synthesis read the same
lists. On B6 it found 428 usable cells, barred 58 and paired 19 flip-flops with their scan twins.

The macros are those that ``design.json`` lists under ``macros``. The set-up looks each one up by name in the
kit's libraries (``libs.ref/*/lef``, ``lib``, ``gds`` and ``verilog``), and stops when it finds no file or
more than one for a view. A Liberty file counts when it is named after the macro, alone or with a suffix
(``_TT_1p8V_25C``), and it must hold a cell of that name. The flow reads one typical view of a macro at every
corner, so a macro with a Liberty file for each corner stops the set-up until its corners are mapped.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Content
   * - Don't-use list
     - Probe cells (metal on every layer), power-domain cells (one domain here), the spare-cell macro,
       three-state drivers, enable flip-flops and their scan twins (0.39 ns on every path through them), and
       ``and2_0``, whose poly contact leaves a 0.16 um step against its west neighbour where npc.2 asks for
       0.27 um (B1 of *Sign-off closure*)
   * - Scan-only cells
     - ``sdf*`` and ``dlxtn_*``, barred in synthesis and placed only by the scan swap and the stitch
   * - Scan pairs
     - Every usable ``df*`` flip-flop with its ``sdf*`` twin
   * - Clock cells
     - ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` for the trees, ``clkbuf_16`` at each root. The unit
       clock gates are ``sdlclkp_4``, instantiated in the RTL
   * - Other cells
     - ``dlxtn_1`` lockup latch, ``buf_16`` SRAM driver, ``buf_4`` write-data and port buffer,
       ``tapvpwrvgnd_1``, ``fill_1`` to ``fill_8``, ``conb_1`` tie cell (kept one site from its neighbours
       for npc.2), ``diode_2``
   * - Layers and tracks
     - Directions and tracks of li1 to met5 from the platform's technology LEF: met1, met3 and met5
       horizontal, li1, met2 and met4 vertical
   * - Per-layer RC
     - ``rc_min.tcl``, ``rc_nom.tcl`` and ``rc_max.tcl``, one for each extraction corner, and
       ``kit/`` with the same before scaling
   * - Cut resistance
     - The kit's nominal resistance of each cut (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), put
       into the database at every stage, since the platform's LEF gives cuts none
   * - Macro copies
     - Each macro's LEF with a gate area of 0.06 um2 on each input pin, so that antenna repair protects the
       nets into it, and its typical Liberty under a second library name for the fast corner
   * - Macro lists
     - In ``tech.tcl``, the LEF copies and the kit's own LEFs, and the typical Liberty files with their
       fast-corner copies, which the stages, the views and synthesis read. In ``macros.mk``, the LEF copies,
       GDS files, Verilog models and Liberty files for the GDS, the simulations and the equivalence checks

The per-layer RC is taken from the PDK's OpenRCX rules of each corner, for a minimum-width wire between the
layers below and above it with a neighbour on the next track on either side. Resistance comes from the
rules' resistance tables. At the max corner that gives met1 1.66 ohm/um and 0.219 fF/um, and met3 0.23
ohm/um. Estimates from placement use these values.

Estimates from the global route foretell extraction from the rules themselves. The set-up writes a copy of
each corner's rules (``rules_max.calibre`` and the others) in which every metal's capacitance and resistance
columns are scaled by its factors in ``flow/rc_scale.tsv``, and the cut factor scales the cuts' resistance
in the per-layer values, which the forecast takes. The forecast holds one rules file for every corner, so the
global route stage repairs setup on the slow corner's rules and hold on the fast corner's. Per-layer values
given alongside the rules, and widenings, changed no estimate of release 1.1, so the fit scales the rules.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Resistance
     - Capacitance
     - Fitted on
   * - met1
     - 1.1052
     - 1.0513
     - 1.1
   * - met2
     - 0.8607
     - 1.0618
     - 1.1
   * - met3
     - 1.4191
     - 0.9512
     - 1.1
   * - met4
     - 1.5373
     - 0.8353
     - 1.1
   * - cuts
     - 0.9048
     -
     - 1.1

The met3 and met4 resistance factors do not describe the wire. With the layer plan the long nets keep their
layers, and the detailed router changes tracks along them with via pairs that the global route does not
draw, so the upper layers' resistance takes those vias' share.

The fit is made by ``make rc-fit``. It dumps the global route's wire delay and slack at the committed factors
and with each factor raised alone, solves for the factors that bring the estimate of the nets over 200 um
closest to extraction of the detailed route of the same netlist, weighing the slack that near-critical
endpoints lose, and times the estimate at the result. The result is written to ``build/rc/fitted/scale.tsv``.
It becomes ``flow/rc_scale.tsv`` only when it is committed, which rebuilds the block from the technology
set-up. The factors above were fitted to release 1.1's global route and detailed route, with the forecast
from the kit's rules as the start, and judged on the rebuild that followed (run *Forecast of extraction*).
Before the forecast, the estimate took per-layer values and fits of those did not bring the 95th percentile
down on the builds that they were not fitted on (*Layer plan for long nets*).

``make rc-correlation`` compares the global route's estimate with extraction of the detailed route, on nets
over 200 um, against the specification's limits of 10% at the median, 25% at the 95th percentile and 0.3 ns of
setup WNS, and prints the median layer agreement of the long nets. With the forecast and the fit it reads
11.2% at the median, 43.4% at the 95th percentile and +0.149 ns of WNS gap on release 1.2 (and build R12A,
the same layout), against 18.6%, 48.4% and -0.434 ns on release 1.1 with per-layer values, at the same layer
agreement of 0.96. It stands in ``signoff/pending``. The tail holds two groups that pull apart. Nets that the
layer plan leaves without a range, or that span under 125 um, keep met1 and met2 in their guides and are
routed on met3 and met4, so their estimate is several times their extracted 2 to 8 ps. Long nets that keep
their layers are under-estimated by the vias of the router's track changes. A factor that raises the second
group raises the first.

Layer plan
~~~~~~~~~~

Left to themselves, the global and the detailed route give a long net the same gcells but often different
layers of the same direction: a net that the global route lays on met1 is routed on met3, or the reverse,
and met1 and met2 have seven times the resistance of met3 and met4. On release 1.0 the median long net had
only 0.78 of its length on the same layers in its guides and its wires, and routing the long nets first
without timing did not change that (build H1 of *Layer plan for long nets*). The global route stage therefore
gives every long net a layer range before it routes (``flow/layer_plan.tcl``), which both routers and the
later repairs keep to, and which new buffers' nets take over. Each range has one layer in each direction:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Range
     - Horizontal
     - Vertical
     - Nets
   * - Upper
     - met3
     - met4
     - under 2 ns of setup slack at the clock tree, by slack, then the longest
   * - Lower
     - met1
     - met2
     - the rest
   * - None
     - met1, met3
     - met2, met4
     - nets under 125 um, and long nets for which neither range has a free track

A net is long when its pins span 125 um or more on the clock tree database. On release 1.0 the nets that
routed over 200 um spanned at least 119 um in 99% of cases, and 125 um takes in 98.7% of them. Each range
may take a share of the tracks across every 10 um cut that a net spans, counted over the height (or width)
that no macro or halo covers at that cut. Across the central band a vertical cut offers 294 met3 and 588
met1 tracks. The upper share is 0.65 of met3 and met4: the layer adjustment leaves 0.85, and clock nets and
short nets took up to 0.2 of met3 across the band. The lower share is 0.45 of met1 and met2: the rails leave
0.75 of met1, the adjustment 0.8 of that, and short nets took up to 0.15. A net that finds a free track at
every cut of its span in neither range keeps all four layers.

The stage prints the plan and the nets that leave their range (``build/reports/6_groute_net_layers.rpt``, and
``7_route_net_layers.rpt`` after the detailed route).

Outline and floorplan
---------------------

The outline is a 3:1 strip at 45% utilization on the routed database, with four columns of two SRAM macros,
the logic column between the second and the third (``logic_column_after``; at the west end until release
2.0), and a band between the macro rows. Utilization is
standard-cell area over the core area left once the macros and their halos are taken out.

The core is fixed in the settings (``frozen_core``) at 3,165.26 x 1,052.64 um. It was derived from the routed
cell area of B4, 419,753 um2:

.. code-block:: none

   cells at 45%          419,753 / 0.45                                 =   932,784 um2
   macros with halos     8 x 703.1 x 426.54 (the halo at the core edge      2,399,194 um2
                         lies outside the core)
   core area                                                            = 3,331,978 um2
   height at 3:1         sqrt(3,331,978 / 3) = 1,053.9 um  -> 387 rows of 2.72 um  = 1,052.64 um
   width                 3,331,978 / 1,052.64 = 3,165.4 um -> 6,881 sites of 0.46 um = 3,165.26 um
   die                   core + 2 x 10.12 um (22 sites) by core + 2 x 10.88 um (4 rows)
                         = 3,185.50 x 1,074.40 um

Without ``frozen_core`` the floorplan derives the core itself, from the synthesized cell area times 1.25
(scan 12%, and the tree, repair and taps about 10 points of the 45), full halos round every macro, the target
utilization and the aspect. The run *Placement at the measured outline* gave 3,157.4 x 1,052.6 um that way.

The other sizes follow from the core and the macro (683.1 x 416.54 um). The end columns stand flush with the
core's west and east edges, and each other column one channel from its neighbour, rounded outward to whole
sites:

.. code-block:: none

   macro columns   4 x 683.1 + 2 x 60.26 (channels)                      = 2,852.92 um
   logic column    3,165.26 - 2,852.92                                   =   312.34 um
   band            1,052.64 - 2 x 416.54                                 =   219.56 um

Release 2.0's columns ran east of a 232.9 um logic column at the west end, with halos at both ends.

A channel of 60 um holds the halos of the two columns beside it and 40 um of rows between them. Port 0 has
its clock, chip select, write enable and upper address pins on the macro's west edge, on met3, so the strong
drivers of those pins stand in the channel or in the logic column beside them, and their nets run there. Halos are hard
blockages. The channels get soft blockages, which keep global placement out and let repair buffers in. The
floorplan stops if the logic column or the band falls under four halos.

``macro_orientations`` gives each column's rows: R0 north and MX south, so that both port-0 bottom edges face
the band, but for the point buffer's column, which is mirrored (MY north, R180 south) so that its port-0
side pins face the channel rather than the core's west edge (design review LC-3). Signals route
on met1 to met4, the clocks on met3 and met4, and nothing crosses a macro. The control port, the interrupt,
clocks and resets are placed on the north edge and the depth stream on the south edge, on met2 and within the
logic column, and the scan ports on the west edge, on met3. North and south pins keep a halo's width from the macros.

Power grid
~~~~~~~~~~

The grid has met1 rails of 0.48 um, met4 straps of 1.6 um at 120 um pitch for each net, and met5 straps of 8 um
at 80 um pitch for each net, which run the whole length of the strip over the macros and join each macro's
met4 ring. The neighbours lie along both long edges and sky130 has no metal above met5, so the chip feeds the
block only at the west and east ends of the met5 straps. Those ends are the block's supply pins (26 on each
net, 4 um long) and the sources of the IR-drop analysis.

The static drop is held within 2% per rail, 1% along met5 and 1% through met4, the vias and the rails. A
current I spread evenly along a strap of length L, fed at both ends, drops I R L / (8 W) at its middle, where R
is the sheet resistance and W the total width. With met5's 0.0387 ohm/sq at the max corner and L = 3,185.5 um,
1% of 1.60 V needs

.. code-block:: none

   W >= I x 0.0387 x 3,185.5 / (8 x 0.016 V) = 963 um/A x I

The specification's 52 mA per rail needs 50 um of met5 on each net. B6 measured 128.5 mW, or 80 mA per rail at
1.60 V, which needs 77 um. The grid has 13 straps of 8 um on each net, 104 um, and sign-off measured 0.47%
(8.49 mV) of static drop on B6, with 8 mW for each SRAM macro. The met4 straps were at 60 um then. Each
strap's via stack down to the rails closes met2 and met3 tracks at every rail, and those columns held most of
the global route's overflow in the central band, so the pitch went to 120 um; the drop read 0.48% (8.58 mV)
after the change (run *RC correlation on one netlist*). With the layer plan, the strap columns still held
683 of the 1,074 overflowed gcell edges in the band. The rails of the band are fed along their length, so
they need few feeds: a rail of 0.26 ohm/um that carries 0.5 uA/um (under the band's densest cells) and is
fed every 480 um drops I R L^2 / 8 = 3.7 mV at most. In the band only every fourth met4 strap of each net
therefore keeps its via stacks down to the rails, and the others pass over the band joined to met5 alone.
The global route's overflow fell from 1,358 to 856 edges (builds H2 and H3 of *Layer plan for long nets*),
and sign-off read 0.52% (9.41 mV) on VPWR and 0.60% (10.8 mV) on VGND on release 1.1. Staggering the kept
stacks from rail to rail (build H6) cleared the strap columns from the congestion map, but left the final
overflow about the same and was not kept. At a 10 ns core period the band's west mouth, where every net
between the logic column and the band crosses about 700 tracks, held 560 of 797 overflowed gcells in the
columns of the first kept straps (x 280 and 340 um), so the kept straps start at the third of each net, and
the last strap of each net keeps its stacks too, so that the band's end is not fed from one side only. The
mouth's overflow fell to 136 gcells (builds T10 and A10 of *100 MHz grade*). From release 2.1 the band has a
mouth on each side of the logic column, so each band segment counts its straps from the column outward, and
the logic column, which holds most of the current, keeps every strap's stacks.

Speed grades
------------

One layout serves the specification's 80 MHz and a 100 MHz grade. The stages from synthesis to the detailed
route aim the core clock at 10.5 ns (``flow.sdc``), the shortest period at which the routed cells stayed
within a point of the outline's 45%: at 10 ns they took 48.7% of the rows, at 10.5 ns 45.8%. The ECO stage
reads the grade's 10 ns (``flow_grade.sdc``) and repairs the last paths against it. The sign-off
configuration takes the grade as a variable: ``make signoff`` judges 80 MHz against the locked limits, and
``make signoff-100`` the same build at 10 ns, with a design file that make writes from ``design.json`` with
the 10 ns period, so that the testbench and the workload for power run at it. A block that needs only one
grade sets ``functional_core_period`` in ``flow.sdc`` to its period and reads ``flow.sdc`` in the ECO stage.

The ECO stage keeps its settings in its own script (``flow/eco.tcl``), so that a change to them redoes that
stage and those after it, not the layout from synthesis. Its repair rounds route again the nets that they
touch, and in a crowded region the detailed router can draw such a net far longer than the global route
foretold: on release 2.0's layout one 256 um connection was routed with 381 fF of wire, and a third round
of repair left pins at 2.16 ns of slew against 1.5 ns (builds V2 and C1 of *Release 2.0*). The close-out
therefore changes no connection where it can help it: a larger drive of the same cell keeps its net's
route, and only where the driver is already at its largest drive does a buffer halfway to the loads split
the net. It ran four passes, sized up seven drivers and split one net on build C3, after which sign-off's
electrical check passed at both grades.

Functional ECO
--------------

A functional change to a released block is made on its routed database, and the block's RTL and stage
scripts stay as they were, so that make still rebuilds that database. Release 1.5's track cycle budget was
made this way, and release 2.0 took it into the RTL. The machinery stays for the next change: RTL and test
patches placed in ``eco/`` are applied to a copy of ``rtl/`` and ``tb/`` under ``build/eco/src``, the copy
is synthesized with the unchanged synthesis script into ``build/eco/1_synth.v``, and two steps follow
(``make eco-gds``). With no patch in ``eco/`` the targets stop with a message.

``eco/cones.py`` simulates the patched netlist and the base's final netlist on the same random values of
every register, port and macro output, with half the patterns holding each bus small or large so that
address decodes fire. A register or clock gate whose next state or enable differs has changed. Its cone is
taken from the patched netlist down to nets whose values equal those of a base net, or its inverse through
a new inverter, and written as Tcl lists for the layout step. The cut is found by simulation, and the
sign-off's equivalence check of the final netlist against the patched netlist proves it. Where the patch
keeps a value that the base already computes, as the budget patch keeps the read data register's next
state, the cone ends there and the routed logic is reused.

``eco/cones.py`` also finds where the patch only ORs a new read term into the read data register's next
state. The base gate that drives that register's D pin takes the term instead, on one of its inputs with at
least 1 ns of setup slack (or a pair of them) through a new gate on each, or as the same cell with one
input more where its row has room. The register read select, the worst path at 10 ns, then gets no deeper.

``eco/eco.tcl`` runs on the base's final database: it creates the cone's gates, the read terms and the new
registers as scan flip-flops, reconnects the changed pins, sweeps base gates left driving nothing, places
the new cells with the placer while every base cell is locked, joins each new flip-flop to the nearest clock
leaf that has fewer than five new sinks (never the clock gate's own output), to the nearest buffered copy
of its reset and to the shortest scan chains, and routes the nets whose pins changed. A base net that the
patch loads more than 80 um from its driver, on a branch with at least 1 ns of slack, is tapped through a
buffer beside the driver, so that its base paths keep their delay. Repair on extracted wires then sizes new
cells and buffers the patch's nets with base cells held, at a price of 20% of area for 1% of the period
since the patch's cells are few. The area that the ECO added is then given back by sizing base gates down in
place to narrower drives where every path through them keeps 0.25 ns at 10 ns and their output slew stays
under 1.25 ns. The read select is never sized down.

After the detailed route the stage extracts again and checks its own work. A down-sized gate that drives a
slew or load miss, whose slew exceeds 1.3 ns or that lies on a path under 0.2 ns at 10 ns gets its start
master back. Cells on the worst paths are sized up in place where their rows have room. A changed net whose
driver's slew still exceeds 1.3 ns is repaired once more with 15% of each limit in hand, since sign-off's
extraction read one such net a tenth slower than the flow's. The changed nets are then routed again. The
settings stand at the top of the script with their reasons. A base cell never moves: a resize that would
move or widen it past its row's free sites is put back. The stage writes ``build/eco/8_eco.odb``, its chain
report and a record (``8_eco_record.rpt``) of cells added, swept, resized and moved, of the area, and of the
read terms, taps and repairs, and the final stage, GDS and views then run in ``build/eco``.

An ECO needs a sign-off configuration of its own, which shares the block's settings, points its design
file at the patched sources and freezes ports, pins, pin order, outline, placement, clock tree and met5
against the base's final DEF, with the swept gates and the new flip-flops excepted. Release 1.5's
configuration and patches stand in its own commit, which the README names. A change that must be made in
metal alone uses the spare cells of the floorplan instead of new cells (see the integration notes).

Stage margins
-------------

Each stage keeps its own setup margin over the clocks' uncertainty for what the later stages will cost, and
repairs to it. The values stand with their reasons in the stage settings (``flow/settings.tcl``).
``make stage-margins`` checks every endpoint under 1 ns of slack at a stage against extraction of the
detailed route, and fails where one loses more than that stage's margin. Synthesis writes no database and
is not checked.

.. list-table::
   :header-rows: 1
   :widths: 15 9 46 30

   * - Stage
     - Setup margin
     - Reason
     - Measured loss
   * - Synthesis
     - 0.5 ns
     - Wires estimated by fan-out and ideal clocks. A scan flip-flop adds about 0.18 ns to every path. At
       1.0 ns placement met its own margin with 0.45 ns to spare at 10 ns, and the faster adders cost 21,000
       um2 of cells (A10)
     - Placement met both clocks with over 1.5 ns where synthesis saw 1 ns short (*Synthesis cell count*);
       0.5 ns gave back 9,300 um2 (U2)
   * - Global placement
     - 1.0 ns
     - No clock tree yet. Once it is built, port budgets count from the registers' mean arrival, and the
       first flip-flops of the intake chains sit up to 0.9 ns off it
     - 0.026 ns under 1 ns of slack at the 10.5 ns aim (R13A); none under 1 ns at 10 ns (A10); 0.764 ns
       (R10), none under 1 ns (B6); 0.371 ns (release 2.2)
   * - Detailed placement
     - 1.0 ns
     - Still no clock tree
     - none under 1 ns at the 10.5 ns aim (R13A) and at 10 ns (A10); 0.764 ns (R10), none under 1 ns (B6)
   * - Clock tree
     - 0.8 ns, hold 0.1 ns
     - Routing and extraction are still to come. Repair also resizes cells that meet timing, for area, down
       to the margin, and 0.4 ns here with 0.35 ns at the global route cost 0.19 ns of routed slack and
       tripled the global route's overflow (R12B). Release 2.0 raised it and the global route's from 0.5 ns
       for its solver paths in the crowded band (C3, A3). Release 2.1's worst paths are the pose into the
       transform across the logic column's west mouth, which lost up to 0.789 ns from here to extraction
       with 0.5 ns (build G of *Logic column layouts*), so it stays 0.8 ns
     - 0.285 ns under 1 ns of slack at the 10.5 ns aim (R13A), 0.421 ns at 10 ns (A10); 0.486 ns (R5); 0.789
       ns with 0.5 ns (G); on release 2.1 no endpoint under 1 ns of slack; 0.351 ns (release 2.2)
   * - Global route
     - 0.5 ns, hold 0.05 ns
     - The estimate foretells extraction from the rules, with the layer plan holding the long nets' layers,
       but does not see the vias of the detailed router's track changes. As at the clock tree, the margin
       also bounds the resizing for area. Release 2.0 kept 0.8 ns; release 2.1's endpoints lose at most
       0.367 ns here, so it is 0.5 ns again
     - 0.157 ns under 1 ns of slack at the 10.5 ns aim (R13A), 0.164 ns at 10 ns (A10); 0.496 ns with 0.8 ns
       (release 2.0); 0.207 ns (G), 0.367 ns (release 2.1) and 0.225 ns (release 2.2)
   * - Detailed route
     - none
     - No repair in this stage
     -
   * - ECO
     - 0.5 ns, then 0.3 ns, at 10 ns
     - The ECO repairs against the 100 MHz grade's 10 ns, which the earlier stages, aiming at 10.5 ns, leave
       with little slack. A first pass keeps 0.5 ns, because the nets that it touches are routed again and
       can come out longer. The flow's extraction takes sign-off's rules and cut resistance, but read the
       register read path's long wires 0.28 ns more optimistic than sign-off (V105), so the last pass keeps
       0.3 ns
     - Sign-off at 10 ns: +0.034 ns with 0.2 and 0 ns, +0.347 ns with 0.5 and 0.3 ns (V105)

The losses of R5, R10 and B6 were measured against extraction of the final design, in the flow of that
time, in which the detailed route stage still repaired with 0.2 ns. Those of builds A to G are against
extraction of the unrepaired detailed route (run *RC correlation on one netlist*). The loss at the global
route varies from build to build with the layers that the router gives the long nets, from -0.26 to +0.47
ns, and the margins of the clock tree and global route are set to cover it.

Repair at global routing also keeps half of the slew limit and a fifth of the capacitance limit spare, since
detailed routes run longer than their guides and antenna diodes add load. The layer adjustments of the global
route (met1 0.20, met2 0.25, met3 and met4 0.15) reserve the tracks that the router spends inside single
gcells, mostly on pin access, which the global route does not see. ``make route-demand`` measures that share
on a routed build, and the adjustments are its 90th percentile over the gcells. They are set after
placement, because the placer would read them too. ``make congestion-map`` draws the overflow that is left.

On release 1.2 the flow's setup slack at ss was +1.695 ns after placement, +1.376 ns after the clock tree,
+1.423 ns after global routing and +1.274 ns on extraction of the detailed route, which the ECO left
unchanged. Sign-off measured +1.357 ns, and +0.099 ns of hold (release 1.1: +1.314 and +0.096 ns).

Starting a new block
--------------------

The stage scripts, the technology set-up, ``scripts/`` and the tool layer are shared. The block's own inputs
are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Content
   * - ``design.json``
     - Top, RTL files, clocks and resets, the testbench with its cases and plusargs, the reference model,
       the macros, the platform and the mode constraints
   * - ``constraints/``
     - The shared constraints (clocks, uncertainty, derates, port budgets, crossings, the scan ports) and one
       file for each mode and grade: ``func.sdc`` and ``shift.sdc`` at the specification's 80 MHz,
       ``func_100.sdc`` and ``shift_100.sdc`` for the 100 MHz grade, ``flow.sdc`` for layout, which leaves
       the test controls free, and ``flow_grade.sdc``, the same at the grade's period, for the ECO stage
   * - ``flow/settings.tcl``
     - The block's part: target utilization, aspect, growth factor, core margin and ``frozen_core``; the
       macro halo, channel, column count and the pattern, row and column of each macro; pin sides and
       layers; signal and clock layers; the grid's strap widths and pitches; chain count and the synchronizer
       pattern; the SRAM capture, driver and write-data pin patterns. The stage margins and route settings
       below them are the flow's and change only with a measured reason
   * - ``signoff/``
     - The sign-off configuration (modes, port budgets, listed macro pins, allowed latches and unread inputs,
       crossings) and the specification's limits (cell count, IR drop, routing layers, macro power, clocks,
       port budgets, throughput and outline goals), and the pending list
   * - ``flow/rc_scale.tsv``
     - Set to 1 throughout for a first build, then fitted on that build with ``make rc-fit``

The block's name and its macros come from ``design.json`` alone. The technology set-up finds the macros' views
in the kit and writes them into ``build/tech/``, where the stages, synthesis and the Makefile read them. The
stages find the macro instances by their master's LEF class (``BLOCK``), so no shared file names a macro. The
Makefile writes ``build/tech/`` first, on every target but ``clean`` and ``check-tools``, since it reads
``macros.mk`` from there. Among the block's own files, the SDC's macro derates and the sign-off configuration
name the macro and its LEF copy. The first build can take its outline from the synthesized area (no
``frozen_core``) or from ``CELL_AREA``. Fix the outline once a routed build has measured the cell area, as the
section above derives it.

Changes
-------

A new kit or kit release
    Run the technology set-up and read its log. It stops on any don't-use, scan-only or clock pattern that
    no longer matches, and on a layer without tracks or RC. Check each don't-use reason again, above all the
    npc.2 pair of ``and2_0``, with DRC of the routed block. Fit the RC again (``make rc-fit``), commit the
    factors, and measure the RC correlation and the stage margins. A margin moves only with a measured loss.

A new outline
    Set ``frozen_core`` from the routed cell area as derived above, or remove it to derive the core from
    synthesis. Check that the logic column and the band still hold their units, that the met5 width still
    meets the IR budget for the measured power, and update the die area goal in the limits and the pin
    table in *Kearney-ICP integration notes*. The stage margins and the RC fit are measured again, since the
    wire lengths change.

New or moved macros
    List the macros in ``design.json``, and change their patterns, rows and columns, the halo and channel, and
    the column count in the settings. The floorplan lays out columns of one size and stops when the macros
    have more than one master. Run the technology set-up and read its log, which stops on a view that the kit
    has none or several of. Rename the macro in the SDC's derates and in the sign-off configuration. Check the
    gate area of the LEF copies, the SRAM capture, driver and write-data pin patterns against the new macro's
    LEF, the pins that still miss the macro's own slew limit, the macro power in the limits, and the grid's
    macro rings. Paths through a macro with a typical view only stay estimates.
