Top: timing ECO on the routed database
======================================

yser_fld-signoff-1 and -2 timed the routed top (yser_fld-route-19) 1.657 ns short of setup,
2.079 ns short of recovery and up to 0.264 ns short of hold in shift, with 394 pins over the
slew limit. The flow had repaired on global-route estimates; these runs look at why those
were light, and add a stage between routing and the final one that repairs on extracted
parasitics (``flow/yser_fld/timing_eco.tcl``, ``eco_route.tcl``, ``eco_common.tcl``).

Estimates against extraction
----------------------------

The same nets, timed once on the platform's global-route estimates and once on the kit's
extraction of the routed layout (``IHP_rcx_patterns.rules``), slow corner:

.. list-table::
   :header-rows: 1

   * - Driver
     - Estimate (pF)
     - Extracted (pF)
   * - ``_21590_/Y`` (``u_smp_fifo`` read side)
     - 0.156
     - 0.242
   * - ``place13071/X`` (reset tree to the sample FIFO)
     - 0.481
     - 0.652
   * - ``place13048/X``
     - 0.494
     - 0.648
   * - ``place13037/X``
     - 0.181
     - 0.287
   * - ``wire16009/X``
     - 0.294
     - 0.367

``scripts/rc_fit.py`` fitted each routing layer's capacitance per micron to the 6,895
routed nets of 100 um and longer (median ratio of extracted to fitted 1.02):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (pF/um)
     - Fitted (pF/um)
     - Routed length (mm)
   * - Metal2
     - 1.69e-4
     - 1.22e-4
     - 575
   * - Metal3
     - 1.83e-4
     - 1.80e-4
     - 1156
   * - Metal4
     - 1.66e-4
     - 1.51e-4
     - 906
   * - Metal5
     - 0.86e-4
     - 2.13e-4
     - 1090

Metal5, which runs between the Metal5 straps over the SRAM band, carries 2.5 times the
platform's figure; the long nets that use it read 1.3 to 1.6 times light on global routes.
``flow/yser_fld/rc.tcl`` holds the fitted values, and the ECO estimates the nets that it
changes with them. The flow's own repair after global routing does not use them yet: that
changes the route step, and is for the next full run.

The ECO stage
-------------

One session a mode, each on the kit's extraction of the routed database (nets that an
earlier session changed keep their estimates on global routes):

1. ``func``: ``repair_design`` and ``repair_timing`` for setup and hold; the spi_sck root
   buffer's sixteen leaves split over two buffers (fanout limit 8); a buffer tree on
   ``test_mode_in``, which case analysis keeps out of the resizer's reach (3.6 ns of slew
   at its pad); a keep-out of 2.2 um along every SRAM's sides, whose cells are placed again
   (the row 2.18 um above the deskew SRAM broke NW.b1). Unchanged cells are locked while the
   new, resized and moved ones are legalised.
2. ``shift``: hold.
3. Routing again from scratch, in sessions of its own, with the antenna repair on the
   global routes and then after each detailed route.

What the trials showed, in order:

- ``insert_buffer`` crashed in the placer's legaliser (signal 8 in
  ``dpl::Opendp::pointOffMacro``) in a session without a placement: the clock split is
  written with odb calls.
- The list of unchanged cells, taken before ``remove_fillers``, held pointers to deleted
  fill cells that the resizer's new buffers then reused: all cells were locked and
  legalisation placed nothing. The list is now kept by name.
- The resizer legalises each buffer that it adds at once and shifts neighbours by a site;
  such a cell counts as moved.
- Sourcing ``setup.tcl`` again in the ECO session raised the global router's Metal2 capacity
  (7.4 million against 0.5 million in the flow's route step, the region adjustment's
  effect that the routing record describes). The adjustments stay in the database from the
  floorplan, and the ECO no longer sets them.
- Detailed routing of the changed nets beside the old wires broke off in its first pass
  with DRT-1010 (slanted wires at SRAM pins, on nets that the ECO had not changed), in the
  session of the incremental global route and in one of its own alike. The stage routes
  every net again instead: on yser_fld-route-19's repaired database the detailed route took
  about ten minutes and ended with 0 violations.
- After that route, 229 nets broke the antenna rule; the repair's reroute on the global grid
  left overflow, and the router refused the guides (DRT-0352), in that session and then in
  one of its own. ``repair_antennas -allow_congestion``, on the global routes first and after
  each detailed route, ended it: 15, 1 and then 0 nets over the rule after three detailed
  routes, each in a session of its own.
- The first complete stage (yser_fld-eco-1) read -2.359 ns of setup and -0.353 ns of hold
  after its route, on the stage's own extraction, against -1.325 and -0.042 before it.
  The recovery path to the sample FIFO rose from -1.325 to -0.16 ns. The worst paths were
  new: ``u_combiner.forward`` to ``ram_din``, through an o21ai_1 on a 0.215 pF net and an
  a22oi_1 on 0.193 pF, near the deskew SRAM, where the keep-out then took strips on all
  four sides of every SRAM and moved 311 cells (up to 190.5 um). Its netlist also gave a
  cell and a net one name (``test_mode_in_root``), which stopped the scan simulation and
  the sign-off's netlist reader, and the database written after the extraction lost the
  router's patches (7,253 Min_Area markers on Metal2). All three are fixed: net names take
  ``_net``, the database is written before the extraction, and the keep-out takes the top
  and bottom edges only, where the NW.b1 markers stood.
- A second pass on yser_fld-eco-1's database, outside the flow, read -0.383 ns and
  -0.050 ns after its route: routing every net again lengthens a few, and one more repair
  on the new extraction takes most of it back. The stage is now two passes (``eco`` and
  ``eco2``).

The stage in the flow
---------------------

``make final-yser_fld`` runs both passes on yser_fld-route-19's routed database. Figures are
from the stage's own extraction with the kit's rules (``5_5_timing_eco.rpt`` and
``5_8_timing_eco2.rpt``); sign-off extracts again and reads via resistances of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Setup TNS (ns)
     - Overflow before routing
     - Antenna rounds
   * - before (yser_fld-route-19)
     - -1.325
     - -0.042
     - -33.439
     - 0
     - 
   * - yser_fld-eco-1 (eco)
     - -0.797
     - -0.099
     - -13.667
     - 2
     - 15, 1, 0
   * - yser_fld-eco-2 (eco2)
     - -0.235
     - -0.134
     - -1.358
     - 27
     - 12, 0

Each pass repairs to about 0 on its mixed view (extracted nets, and estimates for the nets
it changes); routing every net afresh then costs a few tenths of a nanosecond. Detailed
routing ended with 0 violations in every round.

A full run with the port budgets against the pin edge (yser_fld-route-20)
--------------------------------------------------------------------------

A run from synthesis with three more changes, port delays counted from each clock's pin
edge (the sdc item), TopMetal2 straps of 10 um against 2.2 um (the ir item) and a scan_en
budget in the flow's functional constraints that follows the shift tester (5 ns after the
pin edge at the earliest), stopped at global routing: 167 overflow (Metal5 88, Metal3 57),
along the rake's south edge from x = 600 to 1800 um, with a routing demand of 727,228
against 611,776 in yser_fld-route-19 for about the same number of cells. The cause is not
yet found; these three changes are not in the committed flow.

Flow against sign-off: the half nanosecond (yser_fld-eco-3)
-----------------------------------------------------------

On yser_fld-eco-2's database the stage's own extraction read -0.235 ns of setup where
yser_fld-signoff-3 read -0.738 ns. Sign-off's extraction script
(``build/signoff/yser_fld/parasitics``) differs from the stage's in two ways:

- it sets each cut layer's resistance to the technology LEF's value (Cont 22 ohm, Via1 to
  Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) before it extracts. The flow's database
  carries 2 ohm on Via1 to Via4, 0.4 and 0.22 ohm on the top vias, which the platform's RC
  script writes into the technology at every stage;
- it writes one SPEF and reads it with capacitance scaled by 1.12 at slow and 0.88 at fast
  (the ``*C_UNIT`` line of each corner's file).

``eco_common.tcl`` now does both, and ``rc.tcl`` gives the estimates of changed nets the
LEF's via resistances and the same corner scaling. On yser_fld-eco-2's database the stage's
extraction then reads what sign-off read, to the picosecond:

.. list-table::
   :header-rows: 1

   * - Same database (yser_fld-eco-2)
     - Setup (ns)
     - Hold (ns)
   * - the stage's old extraction
     - -0.235
     - -0.134
   * - the stage's extraction as sign-off does it
     - -0.738
     - -0.099
   * - yser_fld-signoff-3
     - -0.738
     - -0.099

The extraction orders every net's wire in place. A session that extracted and then wrote
the database lost the router's Min_Area patches (noted above) and also rewrote a jog and
its end point as one path, which the detailed router refused: ``DRT-1010 Unsupported
non-orthogonal wire begin=(2919.235, 2842.69) end=(2919.36, 2842.14), layer Metal2 on net
net142``, a tie cell's net at ``u_est_ram``. The same database routed incrementally without
the extraction (46 nets taken off, 0 violations in 2.5 minutes). That was the DRT-1010
that had stopped incremental routing. The extraction now runs in a session of its own
(``eco_extract.tcl``) that writes no database, and the repair session reads its SPEF files.
The route step then routes only the nets that the repair changed, and keeps every other
wire, clock nets included.

Two more changes came from the first trial on yser_fld-route-19's routed database: the setup
repair skips buffer removal, since merging two nets stopped the incremental global route on
a net that it had not routed (``GRT-0013``), and the repair aims at +0.10 ns of setup and
+0.05 ns of hold.

yser_fld-eco-3 ran both passes on yser_fld-route-19's routed database with these changes
(in a copy of the build, since the next full run was started in the main one). Figures are
the stage's own, on sign-off's extraction; "mixed" means extracted nets and estimates for
the nets that the pass changed:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - before (yser_fld-route-19, antenna ECO)
     - -2.078
     - -0.029
     - the sample FIFO's recovery path; shift hold -0.339
   * - eco: after the repair (mixed)
     - +0.089
     - +0.051
     - 368 buffers for slew, capacitance and fanout; 46 cells sized up, 20 buffers and 16
       pin swaps for setup; 18 hold buffers in func and more in shift
   * - eco: after its route
     - -0.034
     - +0.052
     - 1,155 nets routed, 0 violations; 54 antenna nets, then 0; 48 of 1,750 clock nets
       changed length, the largest the split spi_sck root (421 to 122 um)
   * - eco2: after the repair (mixed)
     - +0.024
     - +0.052
     - shift hold -0.022 before its repair
   * - eco2: after its route
     - +0.079
     - +0.052
     - 105 nets routed, 0 violations; 5 antenna nets, then 0; 7 of 1,752 clock nets changed
       length, the largest a west-island leaf (131 to 124 um)

The sample clock's trunks kept their wires in both passes. The first pass's route session
wrote its database and then stopped on a fault in its clock-length report (a number that
Tcl could not read); the report was fixed and run again on that database, whose wires the
fault did not touch, and the stage went on from there. The first pass's report file was
lost when make started the stage again for the fixed script and was stopped; its figures
above come from the session logs.

The ECO on the full run (yser_fld-eco-4)
----------------------------------------

On yser_fld-route-21 the stage first read -0.518 ns of setup and -0.152 ns of hold. After
both passes the read paths of banks 4 to 7 still missed by up to 0.45 ns: in that tree the
capture gates' branch reached its flops at 2.27 ns and bank 6's clock pin at 3.96 ns, its
own buffer 1 ns behind a leaf net of 0.71 pF, while the capture flops' paths to the read
register kept 2.7 to 4.0 ns and the reads' hold 2.5 ns (per bank, on the stage's
extraction). No repair of data paths reaches that, so the functional session now puts
delay cells ahead of a bank's capture gate, one at a time, while the bank's read misses
+0.15 ns and its other margins keep a nanosecond. Inserted before the repair, the new nets
stopped the resizer (``EST-0104 inconsistent parasitics state``), and a global route of
its own ahead of the incremental one left a net half routed (``RSZ-0074``); the skew
therefore goes in after the repair, with the spi_sck split, and the second pass times it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - before (yser_fld-route-21)
     - -0.518
     - -0.152
     - reads of banks 4 to 7 at -0.12 to -0.45 ns
   * - eco: after the repair (mixed)
     - -0.434
     - +0.053
     - then 1 to 4 delay cells ahead of each capture gate (20 in all); shift hold -0.103
       before its repair
   * - eco: after its route
     - -0.769
     - +0.052
     - worst on ``scan_en`` to the sample FIFO's synchronizer SCE pins, which only the
       flow's own free-``scan_en`` constraints time; 444 nets routed
   * - eco2: after the repair (mixed)
     - -0.150
     - +0.052
     - reads +0.28 to +0.53 ns; no more delay cells
   * - eco2: after its route
     - +0.060
     - +0.052
     - 

Timing ECO of yser_fld-route-24 (yser_fld-eco-5)
------------------------------------------------

The same two passes on yser_fld-route-24, with the rake of rake-final-5 (views from
sign-off-like extraction). The first extraction read -0.275 ns, against -2.784 ns on the
global-route estimates: the bank reads into the capture registers, which 2 or 3 delay cells
ahead of each bank's capture gate then moved (22 in all), and shift hold -0.407 ns before
its repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Note
   * - eco: before (extracted)
     - -0.275
     - -0.030
     - bank 0 capture registers; read slack -0.275 to +0.182 ns over the banks
   * - eco: after the repair (mixed)
     - -0.275
     - +0.050
     - 102 buffers for 59 slew, 16 fanout and 28 capacitance pins; 22 capture delay cells
   * - eco: after its route
     - -0.057
     - +0.055
     - global-route overflow 39 before detailed routing, antenna rounds 18, 0, 0 nets
   * - eco2: after the repair (mixed)
     - +0.146
     - +0.055
     - bank reads +0.30 to +0.61 ns
   * - eco2: after its route
     - +0.096
     - +0.055
     - 9 of 1,885 clock nets changed length, at most 2.1 um

Buffers at the rake's outputs (yser_fld-eco-10)
-----------------------------------------------

Two own checks failed on the whole build's layout (yser_fld-eco-9; whole-build record), both
at the rake's outputs, which leave the rake from its own ``sg13g2_buf_4`` or smaller and run
up to a millimetre across the top:

- flat timing, -0.035 ns at slow from ``u_rake/ds_sector[0]`` to ``u_combiner.in_i0[0]``.
  The rake's view gives its pin 0.637 ns of slew into the 0.522 pF of top wiring, where
  flat timing has the rake's buffer drive that wire and reads 1.508 ns up to the first
  gate's output; the top's repair, timing the view, saw +0.222 ns on that path;
- the strict antenna deck, a nor2 on ``pil_sum_q[1]`` at ratio 402 on Metal4, guarded
  only by the edge diode that the route stage had placed for it, legalised 22 um away and
  joined on Metal5.

The cause of both is the same: a top gate on a long net whose driver is inside the
rake's abstract. The first timing-ECO pass now opens with ``flow/yser_fld/rake_buffers.tcl``:
each rake output whose farthest load lies more than 100 um from its pin (x plus y) gets a
buffer of the top's own (``sg13g2_buf_8`` past 500 um, ``sg13g2_buf_4`` below), placed
just outside the rake's halo on the pin's side and legalised with every other cell held.
The rake's pin then drives one buffer input over a short wire, which its view times
truly, and every gate on the long wire has a driver that joins it on Metal1. The nets are
routed by ``eco_route.tcl`` before the pass's extraction, so the repair reads them
extracted::

   [INFO FLW-0962] Buffers at the rake's outputs: 115 of them, for loads up to 1028 um from the pin.
   [INFO FLW-0963] Farthest buffer from its rake pin after legalising: 94.5 um.
   [INFO FLW-0984] Detailed route 1: 1 nets break the antenna rule.
   [INFO FLW-0984] Detailed route 2: 0 nets break the antenna rule.
   [INFO FLW-0989] Clock nets whose routed length changed: 28 of 1850; largest change: clknet_1_1_0_u_smp_buf.g_capture\[4\].u_capture_gate.gclk 174.12 um to 180.36 um.

With the buffers in, the flow's own timing of the path through ``ds_sector[0]`` is the
one that flat timing reads: after the first pass's route it stood at -0.328 ns (the
combiner's ``in_i0`` and ``in_q1`` inputs, ten endpoints, TNS -9.1 ns), where the same pass
had read +0.036 ns through the view before. The second pass repaired it (13 buffers, 14
cells sized up, 2 pin swaps) and the third added margin:

.. list-table::
   :header-rows: 1

   * - Point
     - yser_fld-eco-9, setup / hold (ns)
     - yser_fld-eco-10, setup / hold (ns)
   * - before the first pass (extracted)
     - -0.424 / -0.071
     - -0.433 / -0.085
   * - after the first pass's route
     - +0.036 / +0.054
     - -0.328 / +0.052
   * - after the second pass's route
     - +0.111 / +0.053
     - +0.094 / +0.052
   * - after the third pass's route
     - +0.113 / +0.053
     - +0.114 / +0.052

On the layout that followed (yser_fld-signoff-12 and its own checks; whole-build record,
Second build):

.. list-table::
   :header-rows: 1

   * - Check
     - yser_fld-eco-9
     - yser_fld-eco-10
   * - sign-off setup at slow, func
     - +0.134 ns
     - +0.114 ns
   * - flat timing, setup at slow, func (rake edge)
     - **-0.035 ns** (-0.035 ns)
     - +0.114 ns (+0.225 ns)
   * - flat timing, hold at fast
     - +0.053 ns
     - +0.052 ns
   * - strict antennas, above the allowance
     - **2** violations, ratio 402 on Metal4 (the nor2 on ``pil_sum_q[1]``)
     - **6** violations, ratio 387.9 and 370.5 on Metal4, at the inputs of two of the new
       buffers, ``rake_out_buf_pil_diff_i_1_`` and ``rake_out_buf_pil_sum_q_1_``

The antenna fault moved with the gate: the buffer on ``pil_sum_q[1]`` reads nearly the
figure that the nor2 read on the same net (370.5 against 402), over a short net of its own.
So the Metal4 that counts lies at the rake's pin, whose driver inside the rake joins it
above Metal4, and not on the top's long wire; the top's router sees no antenna figure in
the rake's abstract and cannot find it. A stage after the third pass (``diodes``,
``flow/yser_fld/rake_diodes.tcl``) therefore puts a diode at the rake's pin of each buffer.
Beside the buffers the rows east of the rake were full: legalised next to them, 83 of the
115 diodes landed more than 5 um away, up to 48 um. The halo's blockages are drawn again
with a band next to the rake left open (one row above and below, 10.08 um beside it), and
the diodes go on free sites of that band, fixed, at most 13.9 um from their pins (a trial
on yser_fld-eco-10's database)::

   [INFO FLW-0969] Diodes at the rake's pins of its output buffers: 115 of 115; farthest 13.9 um from its pin.

The eco_route step's line ``Global-route overflow before detailed routing: 89`` gives 89
on every pass of both builds, and the report file that it sums is the same byte for byte
in each pass (38,305 bytes), though each pass routed other nets (230, 632, 69 and 12 without
wires). The router's own final report for the same step gives a total overflow of 0
(``GRT-0096``), and detailed routing then ended with no violation. So the line does not
measure the step's route; what the file holds was not settled here. The script is left as
it is in this build, since a change to ``eco_route.tcl`` would rerun every timing-ECO pass,
and the line is listed as a weakness of the flow's reporting.

Diodes at gates over the strict estimate (yser_fld-diodes-2)
------------------------------------------------------------

The strict antenna check had let a ratio stand up to 1.1 times the deck's limit, with no
reason that rests on the process. It now holds every gate to the deck's limit, Ant.b's 200,
and the 18 gates (80 report items) that yser_fld-eco-11 left between 200 and 202.3 had to be
protected in the layout. They sit on seven input pins: ``A_DIN[20]`` of banks 4 and 5 and
``A_DIN[22]`` of banks 0 and 1 (202.3 and 200.3 on Metal3), and ``_39131_/A0``,
``wire16749/A`` and ``_29543_/A`` (200.1 to 200.4 on Metal4).

The router's check passed them because its model differs from the deck's at the pin. Its
islands and per-layer ratios equal the deck's, but it counts neither a cell input's own
Metal1 nor the metal behind an SRAM pin (the LEF's 1.794 um2 of Metal2 and the macro's
internal Metal1), and the flow repairs with a margin only where it finds a violation at the
full limit, so pins at 190 to 199.9 in its model were never repaired.

``flow/yser_fld/gate_antennas.py`` estimates the strict deck on a routed database: islands
layer by layer from the nets' wires and vias, gate and diffusion areas from the LEF, an
SRAM pin's partial metal, and a diffusion counted only from the layer at which it joins.
On yser_fld-eco-11's database it gives the seven pins 200.1 to 202.3, as the deck does,
and on two 700 um clips of its GDS run through the strict deck with the limit lowered to
100, all 62 pins agree within 0.1. It reads 79,110 gate pins in 15 s.

The diodes stage now runs the estimate on the third pass's route and puts a diode beside
every pin above 150 (three quarters of the limit), on the nearest free site, fixed; a clock
net gets one only at the limit, since routing it again moves the tree's lengths. The nets
are routed again, the estimate runs on that route, and a second round protects what the
route exposed. The stage fails on any pin still at 200.

.. list-table::
   :header-rows: 1

   * - Point
     - Pins above 150
     - Pins above 200
   * - third pass's route (yser_fld-eco-11's flow, rebuilt)
     - 191
     - 7
   * - after the first round
     - 9
     - 0
   * - after the second round
     - 4
     - 0

The diodes lie up to 25 um from their pins, which the stage allows: the rows facing the SRAM
pin edges begin 5.8 and 7.1 um from the edge, and there and in the buffer clusters west of
the sample FIFO the nearest rows are full. The top's strict check on this layout's sealed GDS
passes with nothing at or above a limit of the deck (4,880 s), where yser_fld-eco-11 had 18
gates between 200 and 202.3. The timing cost is small: flat timing +0.096 ns setup and
+0.052 ns hold at the slow and fast corners, against +0.114 and +0.052 ns before.

The FLW 983 line of ``eco_route.tcl`` now reads the router's own final table of the step,
and the step fails if that table is missing; the report file it had summed is written from
the database's stored congestion markers, which a route without overflow leaves as they
were, so it gave the 89 of the first full route on every pass.
