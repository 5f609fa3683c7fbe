package require json

set design paca_vmu
set design_json designs/paca_vmu.json

# synthesis
set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
set black_boxes {vmu_slice}
set macros {fakeram_256x64}
set flavours {LVT SLVT}
set map_flavours {LVT SLVT}
set clock_period 1111
set separate_registers {top_reset_n slice_reset_n}

# constraints
set sdc_func constraints/paca_vmu.func.sdc
set sdc_shift constraints/paca_vmu.shift.sdc

# floorplan
# The slice pitch is a multiple of 8.64 um, the least common multiple of the row height and the M4 and M6
# pitches, so that every slice sits on the same rows and pin tracks. The channels take the rest of the pitch,
# and the margins and the gap east of the column are one such unit.
set slice_lef build/vmu_slice/views/vmu_slice.lef
set slice_grid 8.64
set channel_min 10.0
set die_aspect 1.2
set core_margin 0.54
set top_layer M7
set macro_script flow/scripts/top_macros.tcl
set pin_script flow/scripts/top_pins.tcl
set grid_script flow/scripts/top_grid.tcl
set macro_halo {0.54 0.54}
# The slice grid's halo (left, bottom, right, top) is the band round a slice in which the core grid makes no
# connection. At 0.54 um below a slice it fell exactly on the north VSS rail of every channel, which then had no via
# stack across the column and was fed from the strip only: 8.9% of static drop on VSS in run 28's whole run. The
# bottom of the halo is therefore half a row pitch, which keeps that rail outside it.
set grid_halo {0.54 0.27 0.54 0.54}
set tap_distance 25

# Beside every slice a band of the strip is kept free of cells, so that the request taps can fan in to the west
# pins. The global routes of runs 09 to 11 overflowed within 9 um of the column there.
set request_band 8.64

# The outline needs the slice's abstract, which exists from the synthesized database on.
if {[file exists $slice_lef]} {
  set lef [open $slice_lef]
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $lef] -> slice_width slice_height
  close $lef
  set slice_pitch [expr {ceil(($slice_height + $channel_min) / $slice_grid) * $slice_grid}]
  set die_height [format %.3f [expr {8 * $slice_pitch - $slice_pitch + $slice_height + 2 * $slice_grid}]]
  set die_width [format %.3f [expr {ceil($die_height / $die_aspect / 0.432 - 1e-6) * 0.432}]]
  set die_area [list 0 0 $die_width $die_height]
  set slice_x [format %.3f [expr {round(($die_width - $slice_width - $slice_grid) / 0.432) * 0.432}]]

  # power grid
  # M6 straps run only through the strip and sit beside the slices, four pairs to a slice pitch, so that the
  # channels keep M6 for the read-data drops. M7 straps stand in columns on a 20.16 um pitch, centred on the
  # slice column, and every track between two columns stays free for the read-data spine. The M7 straps are
  # 0.288 um wide because a column then takes 14 of the 2,599 tracks over a slice instead of 22, and the spine
  # needs 2,048 of them.
  set pair_m6 [expr {2 * 0.288 + 0.096}]
  set pitch_m6 [expr {$slice_pitch / 4}]
  set strap_m6 [list width 0.288 spacing 0.096 pitch $pitch_m6 \
    offset [expr {$slice_grid - $core_margin + ($slice_height - 3 * $pitch_m6 - $pair_m6) / 2}]]
  set pair_m7 [expr {2 * 0.288 + 0.224}]
  set columns_m7 [expr {int(($slice_width - $pair_m7) / 20.16) + 1}]
  set first_m7 [expr {$slice_x + ($slice_width - ($columns_m7 - 1) * 20.16 - $pair_m7) / 2}]
  set strap_m7 [list width 0.288 spacing 0.224 pitch 20.16 offset [expr {fmod($first_m7 - $core_margin, 20.16)}]]
  set strap_m5 [list width 0.12 spacing 0.072 pitch 10.08 offset [expr {fmod($first_m7 - $core_margin, 20.16) + 5.04}]]
  set strap_m8 {width 1.6 spacing 0.8 pitch 20.16 offset 4.0}
  set strap_m9 {width 1.6 spacing 0.8 pitch 20.16 offset 14.0}
}

# read-data spine
# A BUFx12f driver beside each source pin and in every second channel, and a BUFx3 tap beside each slice pin
# (specification, Derived sizes).
set spine_cell BUFx12f_ASAP7_75t_L
set spine_tap_cell BUFx3_ASAP7_75t_L
set spine_hops 2

# request trunks
# A driver at mid-height and a repeater on each half, all BUFx12f (specification, Derived sizes).
set trunk_cell BUFx12f_ASAP7_75t_L

# wire estimates
# The top's values are fitted to its own extracted route, because the read-data spine's coupling makes the
# platform's far too light on M7. The slice keeps the platform's.
set wire_rc flow/scripts/top_layer_rc.tcl

# placement
set place_density 0.60
set scan_chains 16
set stitch_script flow/scripts/top_stitch.tcl

# clock tree and repair
# Clock pins over 55 ps at SS get a leaf buffer (specification, Clocks). The 6 ps hold margin covers what flat
# timing loses inside a slice.
set clock_pin_slew 55
set setup_margin 10
set hold_margin 6

# global route
set column_adjustment_m7 0.0

# Hold repair before the global route keeps margins for what the detailed route and extraction take away. On run
# 25's route, hold on the req_data paths into the ingress registers fell from +5.9 to -23.7 ps at SS (-22.2 ps at
# FF), and flat timing found a hold path inside the top at -6.4 ps at FF, from the issue stage's row registers
# into the ingress registers' scan inputs (run record 25). The route stage therefore repairs hold to 15 ps, with
# the input ports' minimum delay taken 20 ps earlier than the specification's, so that their paths keep 35 ps, in
# both modes. Its setup and slew repair on global-route wires use the tree stage's margins (top_route.tcl).
set route_hold_margin 15
set route_input_hold_margin 20
