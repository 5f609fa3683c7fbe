Top with the last return stage beside each slice, setup repair on global-route wires
====================================================================================

``make build/paca_vmu/5_global.odb`` with the placement and global-route scripts of the commit that adds this
record, 8 threads, on the same slice views and floorplan as run 23. Two changes, both from run 23's reports:

- The register behind each ``ret_`` pin of a slice, with the inverter between them, stands fixed through global
  placement at the east edge of the trunk band, level with the centre of that slice's ``ret_`` pins (256 cells,
  16 registers and 16 inverters for each slice). In run 23 all four return stages of slice 7 stood beside the
  arbitration cluster, about 250 um from the slice.
- The global-route stage repairs setup against the 10 ps margin before hold. On run 23's saved global route this
  took 290 s and brought TNS from -1,490.5 to -199.5 ps.

Placement and tree
------------------

::

    return stage: 256 cells beside their slices
    worst slack max 77.8
    tns max 0.0
    worst slack min 3.9
    Design area 75591 um^2 38% utilization.

After the tree, setup is met where run 23 missed by 57.4 ps on slice 7's ``ret_bank``:

::

    func slow setup_wns_ps 12.3 setup_tns_ps 0.0 hold_wns_ps -24.9
    func fast setup_wns_ps 184.3 setup_tns_ps 0.0 hold_wns_ps -23.7
    leaf_buffers 37 root_delay_buffers 5
    slow slice_pin_ps 332.2 slice_registers_ps 622.0 top_registers_ps 618.7 top_minus_slice_ps -3.3
    fast slice_pin_ps 204.4 slice_registers_ps 353.7 top_registers_ps 336.7 top_minus_slice_ps -17.0

Hold is not repaired. The tree stage's hold repair found 6,677 endpoints below its margin, started at -88.2 ps on
``u_reset_sync.sync_out/SI`` and stopped after three buffers with RSZ-0064 (unable to repair all hold checks
within margin), at -82.0 ps on ``u_reset_sync.first_stage/SE``; in run 23 the same step inserted 4,545 buffers and
ended at +6.0 ps. Both endpoints are the reset synchronizer's scan pins, fed from ``scan_in[8]`` and ``scan_en``.
Their ports' delays count from the register that the constraints take as the mean arrival, here
``u_return.g_return_stage[0].g_slice[0].bank_register[0]/CLK`` at 532.9 ps at SS, while the synchronizer is
clocked at 647.0 ps. This was read from the tree's database with estimated wires; the synchronizer's placement
and clock in this run against run 23 were not compared.

.. image:: 24_top_place.png

The small groups at the west edge of each slice, level with its middle, are the placed return-stage cells.

Global route
------------

The global route has no overflow on any layer (4,672,912 of 23,124,912 tracks, 20.2%). The stage's repairs on
global-route wires (electrical, setup, then hold) were still running 30 minutes later, when the session's runs
had to end, so this run has no timing on global-route wires and no saved global route (``5_global.odb`` is still
run 23's).

Not checked
-----------

No detailed route was started from this run. The reset synchronizer's hold and the stop of the hold repair are
read from the tree's reports and one timing session on its database. The synchronizer's placement and clock in
this run were not compared with run 23's.
