Top: slice supply pins under the M7 columns
===========================================

The VSS drop of run 32's final database (3.5%, 24.5 mV) stands at one node of each slice. This run traces it to
the way the analysis loads a slice's current onto the slice abstract's supply pins, changes the abstract, and
judges the change on a new top floorplan built from run 32's netlist and on run 32's own layout. No top was
placed or routed with it.

Cause
-----

Sign-off's ir run on run 32's database (``build/signoff/paca_vmu_ir32``)::

    fail drop/VSS: 3.5016 % (at most 2), 24.5 mV at u_slice_4 (316.872, 212.733)
    u_slice_4,VSS,M1,316.8720,212.7330,0.024511

The abstract gave each supply net nine pins, one whole M6 strap each (0.54 to 165.78 um across the slice), and
the top joins every strap with nine via arrays from its M7 columns. The analysis reads a block's pin rects as
wires, but takes the block's current into each rect at one node in its middle (x = 316.872 um, the slice's
centre line). From there the current has to run along the strap to a via, and a 0.288 um M6 strap is about
26 ohm from one column to the next, so nearly all of it rose through the centre column. The current file of the
same run, for slice 4's VSS::

    M6,316.4720,207.3330,M6,316.8720,207.3330,1.132e-02
    M6,316.4720,207.3330,M7,316.4720,207.3330,1.071e-02

Of the slice's 35.4 mA, 23.7 mA went up the centre column and one via array alone carried 10.7 mA, while the
outer columns carried 0.1 mA each. In the layout the current reaches each strap from the slice's own M5 straps
every 5.4 um along it and leaves through the nearest column. The pins were on the right straps and connected,
and only their shape was at fault.

Fix
---

``flow/scripts/views.tcl`` now writes each supply strap as one rect under each M7 column of the top, over the
column's two straps, at the positions that the top's grid settings give. The first and last rect of a strap reach
its ends. The rest of the abstract is unchanged, byte for byte. ``flow/scripts/top_grid.tcl`` still requires a
via array on every pin rect and now prints the rect count. ``flow/paca_vmu.tcl`` and
``flow/scripts/top_grid_trim.tcl`` are unchanged, because the columns already stood over the straps.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Before
     - After
   * - VDD pin
     - 9 M6 rects, 0.54 to 165.78 um
     - 81 M6 rects, 0.288 um tall: 7 of 0.8 um under the inner columns, and 0.54 to 2.776 and 163.256 to
       165.78 um at the ends
   * - VSS pin
     - 9 M6 rects, 0.54 to 165.78 um
     - the same as VDD, on the VSS straps
   * - obstructions
     - M1 to M5 and the implant layers, none on M6
     - the same
   * - signal pins
     - M4 on the west and east edges, ``clk`` on M6, the read-data pins on the south edge
     - the same

The pins cover less of M6 than before and nothing on M7, so the read-data spine over the column and the access to
the slice's signal pins are not touched. Between the rects the top's own M6 blockage over the slice interior keeps
the router off the straps.

The first version ended the outer rects at the outer columns. The grid generator places the core grid's short M7
pieces in the east gap (eight per net) by the extent of the slice's supply pins, and with the shorter pins it put
them 0.896 um further west (VDD at x = 402.880 instead of 403.776 um) and gave the VSS pieces 616 via stacks to
the rails instead of 133, about 480 more obstacles on the layers that the east pins' routes cross. Reaching the
strap ends put the pieces back where run 32 had them.

Floorplan
---------

``synth_db.tcl`` on run 32's netlist with the new abstract, then ``floorplan.tcl`` with ``LEVEL=paca_vmu``::

    views: 18 supply straps given as 162 pin rects under 9 columns
    grid: u_slice_4 VSS 81 vias on its 81 M6 pin rects, 0 rects without
    [INFO PSM-0040] All shapes on net VSS are connected.

Every slice has 81 via arrays per net (``via6_7_288_288_4_1_78_78``), one on each rect, as in run 32. Every supply
wire and via, every obstruction and blockage, every placed instance, port pin and row of this floorplan equals
that of run 32's floorplan (``2_floorplan.odb`` of the second build folder, compared shape by shape). Only the
slice master's supply pins differ.

Sign-off's grid check was run on this floorplan, through a scratch copy of the configuration (not committed)
that names ``build/paca_vmu/2_floorplan.odb`` as its database, ``signoff run <copy> --only grid -j 1 --out
build/signoff/floorplan_grid35``::

    PASS  grid         7 of 7 items passed, 500 s
    pass connected/VSS 0 pins and shapes are cut off

Current spread
--------------

The ir check cannot run on a floorplan, because its power comes from the workload on the routed, extracted
design. To see the spread alone, the same solver (``analyze_power_grid``) was run by hand on run 32's floorplan
and on this one, after the final stage's grid trim, with each slice drawing its 24.79 mW from run 32's ir run,
no other load, and VSS fed on its M9 pins. This is a probe and not a sign-off figure. VDD was not probed.

.. list-table::
   :header-rows: 1

   * - Slices alone, VSS
     - Run 32's abstract
     - New abstract
   * - each slice's node
     - 24.44 mV
     - 3.56 mV
   * - slice 4, current per column, west to east
     - 0.1, 0.3, 1.1, 4.1, 23.7, 4.6, 1.1, 0.3, 0.1 mA
     - 3.4, 4.2 (seven columns), 2.9 mA
   * - slice 4, largest via array
     - 10.68 mA
     - 2.25 mA

With the slices alone, the old abstract already gives 24.44 mV, nearly all of sign-off's 24.5 mV. With the new
one the slice nodes stand a few millivolts above their columns, and the worst VSS node moves back to the cells'
rails (next section). The outer columns take less because the outer rects' nodes lie up to 1.1 um from their
vias.

Sign-off's ir on run 32's layout
--------------------------------

To read sign-off's own figure without a new route, run 32's final DEF was read into a fresh database with the
new abstract (``read_lef`` of the kit, the SRAM and the new slice LEF, ``read_def``, ``write_db``). The result
has the same 770,433 placed instances, 106,608 nets and supply shapes (180,745 VDD and 177,720 VSS boxes) as run
32's final database, and differs only in the slice master's pins. A scratch configuration names it as the
database, and ``signoff run <copy> --only ir -j 2 --out build/signoff/paca_vmu_ir35`` took the slices' power
(24.79 mW each) from the slice's own sign-off report, copied from the second build folder::

    PASS  ir           2 of 2 items passed, 2196 s
    pass drop/VDD 1.8004 % (at most 2), 12.6 mV at input81487 (0.783, 245.43)
    pass drop/VSS 1.6123 % (at most 2), 11.3 mV at input81487 (0.783, 245.16)
    u_slice_4,VSS,M1,316.7440,212.7330,0.003621

.. list-table::
   :header-rows: 1

   * - Run 32's layout
     - Old abstract (run 32)
     - New abstract
   * - VSS drop
     - 3.5016% (24.5 mV) at ``u_slice_4``
     - 1.6123% (11.3 mV) at ``input81487``, a west-edge input buffer
   * - VDD drop
     - 1.8004% (12.6 mV) at ``hold93255``
     - 1.8004% (12.6 mV), the same rail node
   * - slice 4 VSS node
     - 24.51 mV
     - 3.62 mV
   * - slice 4 VSS current per column, west to east
     - 0.1, 0.3, 1.1, 4.1, 23.7, 4.6, 1.1, 0.3, 0.1 mA
     - 3.4, 4.2 (seven columns), 2.9 mA

Both rails are within the specification's 2.0% at the top on this layout. The figure is an estimate for the next
build, since that build will place and route anew. It is not the sign-off of a database that the flow made.

Slice
-----

The slice's database and GDS are not touched (``6_final.odb`` sha256 816d0411..., ``6_final.gds`` 49450eaf...,
both the same as in the second build folder). Only ``views.tcl`` changed, so the views stamp rewrites the LEF
and the three Liberty views. The slow Liberty view written with the new script equals the old one byte for byte.
The slice's sign-off configuration reads neither view, and it was not rerun.

Checks with a bad input
-----------------------

``views.tcl`` with a column pitch of 20.6 um, in a scratch copy, stops as it should::

    Error: views.tcl, 84 build/vmu_slice/views/vmu_slice.lef: VSS strap at y 44.109 does not reach column 0
    (0.216 to 1.016 um)

The top's floorplan, in a scratch folder, with an abstract whose rects stand 1 um east of the columns, stops at
the via check::

    grid: u_slice_0 VDD 9 vias on its 81 M6 pin rects, 72 rects without
    Error: floorplan.tcl, 67 u_slice_0 has 72 VDD pin rects off the grid

Not run
-------

- No top has been placed or routed with the new abstract. Sign-off's ir passed only on run 32's layout with the
  abstract read in afresh, and its grid check only on the floorplan, so the ``paca_vmu:ir`` row stays pending.
- Sign-off's macros, placement, routing and lvs checks were not run on that database.
- The next top build must start at ``1_synth.odb``, which holds the abstract.
- On run 32's database, sign-off's macros check will fail against the new abstract, because that layout was made
  with the old one.
