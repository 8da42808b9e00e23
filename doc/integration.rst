Macaque-ISV integration
=======================

Macaque-ISV checks the sequence numbers of the order-entry messages that come
from the TCP offload engine and passes them on in order. The exchange gateway
chip holds two of them. Each is a hard block, laid out flat on ASAP7 at
800 MHz with about 90,000 routed cells, 806 spare cells and ten SRAM macros
(run R7), and the
chip sees it only through its views. The block has two clocks, ``clk`` for the
message path and ``pclk`` for its APB host port, and a reset for each.

Views
-----

``make views`` builds the views from the final layout into ``build/views``.
Set ``VIEWS_DIR`` on the command line to write them to another folder.

=========================  ==================================================  =====================
File in ``build/views``    Contents                                            Committed
=========================  ==================================================  =====================
``isv.gds``                the routed layout                                   no
``isv.lef``                abstract with pins, supply straps and obstructions  ``views/isv.lef``
``isv_SS.lib``             timing model at SS, functional mode                 ``views/isv_SS.lib``
``isv_TT.lib``             timing model at TT, functional mode                 ``views/isv_TT.lib``
``isv_FF.lib``             timing model at FF, functional mode                 ``views/isv_FF.lib``
``isv.v``                  netlist of the routed block                         no
``isv.spef``               parasitics of the routed block                      no
``isv_func.sdc``           the functional mode's constraints as plain SDC      no
``isv_shift.sdc``          the shift mode's constraints as plain SDC           no
``isv_derate_SS.tcl``      derates and transition limits at SS                 no
``isv_derate_TT.tcl``      derates and transition limits at TT                 no
``isv_derate_FF.tcl``      derates and transition limits at FF                 no
=========================  ==================================================  =====================

The netlist holds all cells with a function, the scan chains and the clock
tree included. Tap and fill cells are in the GDS only. The flow places no
decap cells, so the netlist has none. The kit has one set of extraction rules,
which sign-off uses at every corner, so one SPEF serves SS, TT and FF.

The plain SDC files need no Tcl beyond SDC. Their port delays are numbers
counted from the clock port, with the maximum delays taken from the clock
arrivals at SS and the minimum delays from those at FF. Setup timed at TT or
FF, and hold at SS or TT, therefore differ from sign-off by the change in
clock arrival. The derate scripts are sourced after the mode's SDC, and they
belong to timing with the netlist and the SPEF.

=============================  ===============================================================
Target                         Does
=============================  ===============================================================
``make views``                 builds the views from the final layout
``make views-commit``          copies the LEF and the three timing models into ``views/``
``make check-views``           reads each view in the open tools, compares ports and shapes,
                               and compares each model with flat timing
``make check-views-negative``  damages eleven views, and each must fail its check with the
                               message expected for it
=============================  ===============================================================

``make check-views`` fails on any warning after the views are read. It reads
the LEF with the kit's technology LEF in OpenROAD, each model alone in
OpenSTA, and the netlist with each mode's SDC and all three derate scripts.
The ports of the netlist, the LEF and each model must match the RTL, and the
LEF's size, pin shapes and obstructions must match the layout. ``make
signoff`` builds and checks the views before the full sign-off, which compares
the committed LEF and models with the ones just built.

Timing models
~~~~~~~~~~~~~

Every arc of a model carries the sign-off derates of its corner. The layout
tool writes the setup and hold arcs with the derates, but its clock-to-output
and clock-tree arcs come out without them. The build therefore times each
output and each clock tree with and without the derates and scales those
tables by the ratio (2,756 tables at each corner in the views built from run
R7). Each clock-to-output arc has a late and an early group, and the early one
carries an ``sdf_cond``.

A chip that times the block through a model must give the ``isv`` cell a
derate of 1.0, early and late, or the chip's derates apply twice. For example,
at SS::

  set_timing_derate -early -cell_delay 1.0 [get_lib_cells isv_SS/isv]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells isv_SS/isv]

The derate scripts are for the netlist. A chip that times the block flat, with
``isv.v`` and ``isv.spef``, sources the script of the corner. The models cover
the functional mode only, so the shift mode is timed with the netlist and
``isv_shift.sdc``.

The check places each model in a chip of one instance with ``isv_func.sdc``
and the derate script of that corner, and compares its timing at each port
with flat timing of the routed block by the layout tool. An input compares the
latest (setup) or earliest (hold) arrival that its pin allows, and an output
its arrival at the port, so that the paths outside the pin drop out. No
difference may exceed 2 ps. ``rst_n`` and ``presetn`` have no clock in
flat timing, so they are not compared.

======  ========================  ============================================
Corner  Ports compared            Largest difference (views built from run R7)
======  ========================  ============================================
SS      628 inputs, 687 outputs   -1.05 ps, ``out_data[326]``, output setup
TT      628 inputs, 687 outputs   -0.73 ps, ``out_data[415]``, output setup
FF      628 inputs, 687 outputs   -0.78 ps, ``out_data[58]``, output setup
======  ========================  ============================================

Outline and pins
----------------

The die is 227.448 x 163.62 um with its origin at 0 0, and the core is inset
2.16 um on each side. Both sides are whole numbers of sites (0.054 um) and
rows (0.27 um). The outline was frozen with the RTL, and later layouts have
kept it.

=================  ==========================================  =====  =====  =====================
Edge               Ports                                       Pins   Layer  Span (um)
=================  ==========================================  =====  =====  =====================
west               ingress, ``in_*``                           561    M4     y 4.1 to 115.3
east               egress, ``out_*``                           560    M4     y 1.0 to 161.4
north              request port ``rr_*`` (83), APB ``apb_*``   167    M5     x 13.4 to 122.4
                   (82), ``pclk`` and ``presetn``
south              ``scan_en``, ``test_mode``, ``scan_in``,    34     M5     x 10.2 to 64.8
                   ``scan_out``
southwest corner   ``clk`` at x 8.028, ``rst_n`` at x 8.124    2      M5     on the south edge
=================  ==========================================  =====  =====  =====================

The pin counts, layers and positions are those of the views built from run
R7, which are release 1.1's and run R4's (release 1.3's LEF is release
1.2's): the floorplan places every pin
where release 1.1 put it. On the west edge ``in_data`` takes y = 4 to 102 um and the other
ingress pins y = 90 to 116 um. On the east edge ``out_data`` spreads over the
whole height, with the other egress pins at y = 91 to 112 um. On the north
edge the APB pins take x = 13 to 53 um and the request port x = 108 to
123 um.

The signal pins are 24 nm wide and 84 nm long. They sit on the tracks of
the platform (pitch 48 nm, offset 12 nm on M4 and M5) when the instance is
placed with its origin on a multiple of 48 nm. The height of the die is not a
multiple of the M4 pitch, so a copy mirrored north to south needs its origin 36 nm above a
multiple of 48 nm to keep the west and east pins on track. The width leaves
the M5 pins on track in either orientation.

The abstract blocks M1 to M7 over the whole die, so nothing of the chip may
route over the block on those layers. M8 is blocked over the supply mesh, from
x = 3.888 to 225.71 um and y = 5.36 to 160.085 um. M9 holds the supply pins.

Supply
------

The supply pins of the block are its M9 straps, and the chip connects to them
from above. The straps run the full height of the mesh.

=====  ======  ========  ========  ================  =================  ===============
Net    Straps  Width     Pitch     First centre      Last centre        y extent
=====  ======  ========  ========  ================  =================  ===============
VDD    35      1.6 um    6.25 um   x = 9.285 um      x = 221.785 um     2.151 to 161.469
VSS    36      1.6 um    6.25 um   x = 6.16 um       x = 224.91 um      2.151 to 161.469
=====  ======  ========  ========  ================  =================  ===============

The figures come from the LEF of the views built from run R7. The VDD and VSS
straps alternate, 3.125 um apart.

The drop analysis of the block fed each rail at bumps on a 50 um grid, with
the VSS grid about 25 um off the VDD grid in both directions. Each bump stands
on a strap of its net. A bump's pad is 16 um wide, so it feeds its strap at
three points 8 um apart. These feed points are in the sign-off configuration's
power section.

=====  =====  ====================================  ============================
Net    Bumps  Centres, x (um)                       Centres, y (um)
=====  =====  ====================================  ============================
VDD    15     9.36, 59.36, 109.36, 159.36, 209.36   30, 80, 130
VSS    16     31.16, 81.16, 131.16, 181.16          5, 55, 105, 155
=====  =====  ====================================  ============================

The VSS bumps at y = 5 and 155 um overhang the ends of the straps, so their
three points are moved onto the strap (2.7, 5 and 13 um, and 147, 155 and
161 um). The chip must feed each instance at least this densely and at these
places, or the drop of the block has to be analysed again with the feed of
the chip.

Power on the bench's workload, per instance:

======  ============  ============  ==========
Corner  Total         Macros        Source
======  ============  ============  ==========
SS      61.9 mW       32.1 mW       run R7
TT      66.4 mW       32.1 mW       run R7
FF      77.1 mW       32.1 mW       run R7
======  ============  ============  ==========

Release 1.1 drew 85.7 mW at TT on the same workload. Release 1.2 clocks each
SRAM only in the cycles that access it, which takes 19.4 mW off; release
1.2 drew 66.3 mW (run R6), and release 1.3's spares add 0.1 uW of leakage.
At 0.70 V the typical figure is about 95 mA per instance. The models give the leakage
of the block as 2.61 mW at SS, 1.49 mW at TT and 1.42 mW at FF (the views
built from run R7). The SS and FF rows are sign-off's power check
run at those corners on the same workload (``signoff run signoff/isv.toml
--only power -D power_corner=SS``, and FF). The macros' power is the same at
every corner, since they have typical views only.

The static drop is at most 2.5% per rail, and the block alone takes 1.14% on
VDD and 1.07% on VSS (7.98 mV and 7.46 mV at 0.70 V, run R7, worst at the
tracker RAM) with its feed points as above. The drop in the chip from the
bumps to the straps adds to this. If the chip keeps the limit of 2.5% at the
cells of the block, the chip may take 1.36% on VDD (9.5 mV) and 1.43% on VSS
(10.0 mV).

Clocks
------

``clk`` enters at the southwest corner. Its tree clocks the registers and,
through a clock gate at each SRAM clock pin, the SRAMs. ``pclk`` enters on
the north edge at x = 29.724 um (the views built from run R7, as in release
1.1, whose notes gave 30.684 um in error) beside the APB pins and has its
own small tree. The clock tree of the chip ends at each pin.

The insertion delay below runs from the pin to the register clock pins. It
comes from the models' ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs for the rising edge, with the derates of each corner and no slew at the
pin (the views built from run R7).

======  ===========  ===========  ============  ============
Corner  ``clk`` max  ``clk`` min  ``pclk`` max  ``pclk`` min
======  ===========  ===========  ============  ============
SS      307.6 ps     204.8 ps     82.8 ps       60.0 ps
TT      232.6 ps     156.4 ps     62.0 ps       46.3 ps
FF      205.1 ps     129.5 ps     54.4 ps       38.9 ps
======  ===========  ===========  ============  ============

In the same models the delays grow with the slew at the pin, by about 13 ps
at SS for a 40 ps slew. The clock check of the project measures the whole
tree of ``clk``, the SRAM clock pins included, on two extractions of the
routed wires: sign-off's (OpenROAD's, from the DEF) reads 334.7 ps at SS,
253.6 ps at TT and 224.6 ps at FF, and the layout tool's 334.1, 249.1 and
217.0 ps, against a target of 350 ps (run R7). The worst clock slew is
54.4 ps at SS on sign-off's and 52.8 ps on the layout tool's, against
60 ps. The trunk is
routed at the minimum width, where the two extractions agree; sign-off's
prices wider wire at the minimum width's resistance, five times the kit's
sheet resistance over a 0.16 um width (run record R5), so a chip that gives
its own clock wires width gains nothing in sign-off's figures. The views'
SPEF is the layout tool's extraction. The slew at ``clk`` and ``pclk`` must
stay within 60 ps, the limit on clock paths in the constraints of the
block.

The block was timed with these clock uncertainties and derates in both modes.

==========================  ===========================  ===========================  ===========
Corner, check               Late                         Early                        SRAM macros
==========================  ===========================  ===========================  ===========
SS, setup                   cells 1.10, nets 1.05        cells and nets 0.95          1.10, 0.90
TT                          cells and nets 1.05          cells and nets 0.95          1.10, 0.90
FF, hold                    clock cells 1.08, clock      cells and nets 0.95          1.10, 0.90
                            nets 1.05, data 1.05
==========================  ===========================  ===========================  ===========

The setup uncertainty is 40 ps and the hold uncertainty 8 ps on both clocks.
The slow corner's 1.10 holds 5% for on-chip variation and 5% for aging. The
SRAMs have typical views only, so they are derated by 10% either way.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers of the block. The chip meets them when the registers
at the far end of each path are clocked about one insertion delay of the block
after its clock pin. The last column is what stays inside the block after the
budget and the setup uncertainty, and it is given in the Macaque-ISV
specification, section Timing. All minimum delays are 0.

=================================  ======  =====  =======  =======  =======
Ports                              Edge    Clock  Input    Output   Inside
=================================  ======  =====  =======  =======  =======
ingress inputs ``in_*``            west    clk    500 ps            710 ps
``in_ready``                       west    clk             625 ps   585 ps
egress outputs ``out_*``           east    clk             625 ps   585 ps
``out_ready``                      east    clk    500 ps            710 ps
request port ``rr_*``              north   clk    650 ps   650 ps   560 ps
APB port ``apb_*``                 north   pclk   2.25 ns  2.25 ns  2.71 ns
test ports and chains 0 to 14      south   clk    500 ps   625 ps
chain 15                           south   pclk   500 ps   625 ps
every port, shift mode             all     both   4.0 ns   4.0 ns   5.96 ns
=================================  ======  =====  =======  =======  =======

The test ports are timed in the functional mode too, where ``scan_en`` and
``test_mode`` are held at 0. Chains 0 to 14 use ``scan_in`` and ``scan_out``
bits 0 to 14, and chain 15 bit 15.

The two handshake inputs, ``out_ready`` and ``rr_ack`` with ``rr_ack_tag``,
act in the cycle they arrive and are the tight ones. ``rst_n`` and
``presetn`` are bounded to 1.25 ns from the pin to their synchronizers, and
they have no hold check.

The models have no driver on any input. Their input arcs are tables by the
slew at the pin, and their output arcs tables by the load, so the drivers and
wires of the chip set both. A driving cell on the clock port would otherwise
go into all arcs. The flat check and ``isv_func.sdc`` drive all inputs with a
``BUFx4_ASAP7_75t_R`` and load all outputs with 5 fF. The data inputs
allow a slew of up to 100 ps.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its domain. ``test_mode`` holds both inactive.

===========  ==========  =========================================
Reset        Domain      Low for at least
===========  ==========  =========================================
``rst_n``    ``clk``     40 ns, with both clocks running
``presetn``  ``pclk``    10 ns (two ``pclk`` cycles), with both
                         clocks running
===========  ==========  =========================================

A core reset alone clears the whole core. From the first ``clk`` edge after
``rst_n`` falls, ``in_ready``, ``out_valid`` and ``rr_req`` are low, so
nothing is transferred at any port. All sessions are disabled, all hold slots
and requester entries are free, and the counters and the event FIFO are empty.
Messages in flight are lost, and the host has to set the sessions up again.
The APB side keeps working. STATUS.core_ready reads 0, an access to a core
register ends with ``apb_pslverr``, and a command in progress ends with
STATUS.cmd_error set. ``in_ready`` rises one ``clk`` cycle after the core's
synchronized reset is released (the interface specification, section
Resets).

An APB reset alone clears only the APB side, so IRQ_ENABLE is 0 and
``apb_irq`` is low. The core keeps running, and messages, requests, counters
and events go on as before. A command that the core has started completes
there without a report, so a SETUP still takes effect. The reasons for both
lengths are given in the Macaque-ISV specification, section Resets.

Scan
----

Scan uses 16 chains of scan flops, and each chain holds the flops of one
clock. A scan flop passes its data inverted, so a chain with an odd
number of flops inverts. The lengths and the inversions were found by the
scan shift check on runs R3 to R7. The 51 spare flops (section Spare cells)
are scan flops on no chain, with clock, data, scan input and scan enable
tied low; a pattern generator for the chip should leave the cells named
``spare.*`` out, since their tied inputs make their faults untestable.

===========  =======  ==================  ============
Chains       Clock    Flops each          Inverts
===========  =======  ==================  ============
0 to 13      clk      1,197               yes
14           clk      1,198               no
15           pclk     698                 no
===========  =======  ==================  ============

The chains hold 18,654 flops in all. The tester shifts both clocks at
100 MHz with ``scan_en`` and ``test_mode`` high. In operation both must be
held low, since the functional mode is timed with them at 0. The layout gave
``scan_en`` 5 ns (half a shift cycle) to reach all flops, so it may change
only between shift cycles. The reset synchronizer flops stay off the chains.

From release 1.4 the SRAM clocks are held off while ``scan_en`` is high, so
the macros keep their words through a shift and draw no clock power in it.
``scan_en`` acts at the rising edge of ``clk`` after the low phase in which
it is seen, the same edge at which the scan flops change over: the first
shift edge is blocked at every SRAM clock pin, and the capture edge after
``scan_en`` falls clocks each macro whose enable the shifted-in state raises,
as in functional mode, so a capture cycle can write a macro. ``test_mode``
does not act on the SRAM clocks. For the chip's DFT team this means:

* The macros can be loaded in functional mode before a scan test, and they
  keep their words through every shift. Their contents after a test are
  those of the last capture cycles, so a pattern that must not disturb them
  should hold the macro enables low in capture (the shifted-in state drives
  them).
* ``scan_en`` reaches the 12 SRAM clock gates through its buffer tree and a
  spare inverter and AND2 at each site. In the shift mode (``scan_en``
  timed as an input, the ``shift`` constraints' delays) it arrives at the
  gates' latches within their open phase at SS, borrowing at most 202 ps of
  the about 4.9 ns that they allow, with at least 4.6 ns of margin at the
  clock gates and 84 ps of hold at FF (run R8).
* The memories are not covered by the chains; their faults need their own
  test through the functional ports.

Registers
---------

The host reaches the block through its APB port on ``pclk``. An access
takes two cycles, and ``apb_pready`` is tied high. The register map, the
commands, the counters and the events are described in the interface
specification, section Registers. The ID register reads 0x4953_5601.

Two instances
-------------

The abstract may be placed in any orientation that keeps the preferred
direction of each layer, which is as drawn, mirrored either way or turned by
180 degrees. The pins move with it, so a copy mirrored east to west takes its
ingress on the east edge and has ``clk`` at the southeast corner. A turn by
90 degrees would put the M4 pins and the M9 straps across the direction of
their layers, and we do not advise it.

Each instance has separate ``clk``, ``pclk``, ``rst_n`` and ``presetn`` pins,
scan ports and supply straps, and the chip connects and feeds the two
instances separately. They have the same layout, so their insertion delays
are equal at each corner. The clock tree of the chip should reach both
``clk`` pins at the same time, and clock the registers of the chip on the
ports of each instance about one insertion delay later (from the table in
Clocks). The same holds for ``pclk``.

Spare cells
-----------

From release 1.3 on the block carries 806 spare cells for metal-only ECOs,
in 41 clusters: 31 on a grid that keeps every standard-cell site within
25 um of a cluster, and 10 of twice the gates beside the macros' clock and
enable pins (run R7; the Macaque-ISV specification, section Spare cells,
gives their kinds). They are in the netlist as cells named ``spare.*``,
every input tied low through a TIELOx1 of their cluster and every output
open, so they have no function in the chip and draw 0.1 uW of leakage at TT.

Release 1.3 (run R7) is the base of the ECOs that follow it. A metal-only
ECO uses spare cells alone and keeps 1.3's cells in their places, its pins
and outline, and its metal from M6 to M9 (the clock trunk and the supply
mesh). Release 1.4 is ECO 1 on 1.3 (run R8). It takes 19 spares (12 AND2 and
7 inverters) and routes 54 nets again on M2 to M5, with no cell added,
removed, moved or resized and V5 to M9 unchanged. The chip receives the same
LEF and pins with a new GDS, netlist, SPEF and timing views (the LEF is byte
for byte 1.3's, and the models differ by at most 0.01 ps and 0.3 uW of
leakage). The spares that the ECO used are wired and no longer tied; the
other 787 stay as they were. Release 1.4 is not signed off while one of the
block's own checks, the record paths' match with sign-off's slack, fails on
its layout and stands in the block's pending list (the README gives the
cause). Release 1.3 stays buildable from its commit ce26023, whose routed
database the ECO starts from, and release 1.2 from 7e0e0fb.

Weak points
-----------

These points are open, and each one bears on the chip:

* The SRAM macros have typical timing views only. They are derated by 10%,
  so the margins on macro paths are estimates.
* Hold at the fast corner has 14.2 ps of slack and setup at the slow corner
  159.8 ps on release 1.4 (run R8; 178.7 ps on release 1.3, run R7). The
  clock slew at ``clk`` and the derates of the chip should stay within what
  the block was timed with, and hold across the edge of the block should be
  checked in flat timing with the netlist and the SPEF.
* The sign-off's DRC deck samples 79 of the die's 391 windows a run. On
  release 1.3's layout the default draw and 13 further seeds read 329
  windows, with no violation (run record R7); the other 62, 53 of them more
  than half over an SRAM, have not been checked against the deck on that
  layout. On release 1.4's the default draw and 27 seeds read 348 windows,
  every one that the ECO changed among them, with no violation (run record
  R8); the other 43, 41 of them more than half over an SRAM, have not been
  checked.
* The sign-off's RTL-to-layout comparison rests on 20,000 random cycles for
  96 of its 57,830 compare points, the CRC outputs (run R7). The project's own
  equivalence check proves the routed netlist equal to the RTL in full.
* The gap-tracking window is kept in flops, not in the tracker RAM. Its flops
  and their logic take 12,329 cells and 2,812 um2, 29% of the synthesized cell
  area (run R3). The reason is given in the Macaque-ISV specification,
  section Memories and state.
* Release 1.3 and earlier clock the SRAMs during scan shift (their clock
  gates have no test control), so a scan test on those releases may write
  the SRAMs with shifted data. Release 1.4 holds them off (section Scan).
* The LEFs of ASAP7 have no antenna rules, and the sign-off of the block
  found its antenna check not applicable (run R7). The abstract therefore gives no
  antenna area on its pins, so a chip checked against antenna rules must check
  the nets that cross the edge of the block in the merged GDS.
