Top floorplan on the placed slice's views
=========================================

``make paca_vmu-floorplan``, 8 threads, with the slice views written by ``make vmu_slice-views`` from
``build/vmu_slice/3_place.odb``. The slice is placed only, so its views are estimates: the abstract covers M1 to M6
over the whole slice, and the Liberty models are timed with ideal clocks and placement wire estimates. They will
be written again from the routed slice.

Slice views
-----------

The abstract (``write_abstract_lef -bloat_occupied_layers``) is 166.32 x 49.68 um with its VDD and VSS pins on the
nine M6 straps of each net. Each Liberty model is written in a session with one corner loaded, from the slice's
functional constraints read without ``set_driving_cell``, with output loads set to zero and ``scan_en`` released,
so that the models keep the scan enable and scan input arcs.

The first models timed slice outputs early at the top. With the top clock ideal, the read-data launch from
``u_slice_3/rd_local[5]`` read::

    -108.8 -108.8 v u_slice_3/rd_local[5] (vmu_slice)

The model gives 240 ps at SS as its ``max_clock_tree_path``. It is the delay of the slice's clock gates into
their unbuffered loads, which ``write_timing_model`` reports even with ideal clocks, while the arcs themselves
leave the clock network out. OpenSTA subtracts that path from every output arc when the top clock is ideal. The
view script now sets the clock tree path to zero while the slice has no tree, and the same launch reads 131.2 ps
at 15 fF. Writing the model with propagated clocks was tried and rejected, because the unbuffered clock nets of
the placed slice gave clock tree paths of 158 to 849 ps.

The first models also carried the 5 fF output load of the slice constraints in every table (108.8 instead of
94.6 ps at 1.44 fF on ``rd_local[0]``), so the script sets the output loads to zero before the parasitics are
estimated.

Reset tree
----------

Synthesis had merged ``top_reset_n`` and ``slice_reset_n[7:0]`` into one flop, so every slice's ``rst_n`` hung on
one register. The synthesis script now splits the registers that the top's settings name into single-bit flops
and keeps them before optimization. The netlist has nine flops, and each slice's ``rst_n`` is driven by its own
``slice_reset_n[p]`` through one inverter.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - merged reset tree
     - 43,380
     - 9,199
     - 5,583.6
   * - nine reset flops
     - 42,832
     - 9,207
     - 5,526.5

Outline
-------

The slice pitch is rounded up to a multiple of 8.64 um, the least common multiple of the row height (0.27 um) and
the M4 and M6 pitches (0.048 and 0.064 um), so that every slice sits on the same rows and on the tracks of its
side pins. The channels take the rest of the pitch, and the north and south margins and the gap east of the
column are one 8.64 um unit each. The die height follows from the column, and the width from the 1.2 aspect,
rounded up to 0.432 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - slice outline
     - 166.320 x 49.680 um
   * - slice pitch and channel
     - 60.480 um, 10.800 um (40 rows)
   * - margins north and south, gap east of the column
     - 8.640 um each
   * - die
     - 408.672 x 490.320 um, height over width 1.1998
   * - slice column
     - x 233.712 to 400.032 um, slice 0 at y 432.000, slice 7 at y 8.640
   * - strip west of the column
     - 233.2 um wide (core edge to the column)
   * - starting utilization of the core
     - 36.3% with the slices, 5.4% of the strip with cells and scan flops

The strip is far wider than the top logic needs, because the column height, which the upright SRAM sets through
the slice height, fixes the die.

Pins
----

Each slice row carries its two request lanes (162 pins) and two scan inputs on the west edge, spread over the
free M4 and M6 tracks beside the slice. The channel at mid-height, between slices 3 and 4, holds ``clk`` on the
M6 track nearest the middle (0.02 um off), the link controls north of it, and ``rst_n`` and ``scan_en`` south of
it. On the east edge every ``ld_data`` and ``scan_out`` pin takes the layer and track of the slice pin that drives
it, so each wire crosses the 8.64 um gap straight. ``ld_valid`` and ``ld_tag`` stand at mid-height. The north and
south edges carry no pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails, 0.018 um
     - every row of the strip, the channels, the margins and the east gap
   * - M5
     - 0.12 um pairs, 10.08 um pitch
     - the strip only
   * - M6
     - 0.288 um pairs, 15.12 um pitch (four to a slice pitch)
     - the strip, beside the slices, never in a channel
   * - M7
     - 0.544 um pairs, 20.16 um pitch
     - 21 columns over the die, 9 of them over the slice column
   * - M8, M9
     - 1.6 um, 20.16 um pitch
     - the whole die, supply pins on M9

The rails connect to M7 at every column, and over the slices the M7 columns drop onto the slices' M6 pins through
arrays at a 0.078 um cut pitch. The grid script counts 81 vias on each slice's VDD pins and 81 on its VSS pins, nine
on each of the nine pin rects, with no rect left without one. ``check_power_grid`` reports::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Over the slice column M7 has 2,599 tracks, of which the power columns take 180. The 2,048 read-data bits need 85%
of the 2,419 left.

Floorplan check
---------------

``make check-paca_vmu`` passes 42 items on the floorplan and on the placed top (die aspect, eight R0 slices of one
master in one column, channels of 10.800 um, margins, pin sides, layers and rows, the clock pin, no signal shape
above M7). ``make check-paca_vmu-turned`` turns ``u_slice_0`` to R90 on a copy and fails four items, as it must::

    check: FAIL orientation u_slice_0 R90, allowed R0
    check: FAIL macro_inside u_slice_0 within the core
    check: FAIL column 2 distinct slice x positions, target 1
    check: FAIL margins margins -108.000 um north and 8.640 um south, target about 10

Not checked
-----------

No IR drop analysis was run. ``set_layer_rc`` gives M8 and M9 a resistance of 0.01 for it. The abstract's M5
obstruction covers the slices' south pins, which the global router accepts; whether the detailed router reaches
them is not known.
