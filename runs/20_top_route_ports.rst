Top port buffers, global route and the first detailed route
===========================================================

``make build/paca_vmu/5_route.odb`` at commits 9355709 (placement and tree), 3f1c4c0 (global route) and aeb1f98
(detailed route), 8 threads up to the global route and 4 for detailed routing. Every port that switches now has
a buffer, placed after the chain stitch, and the tree's leaf buffers start at 55 ps of clock-pin slew at SS
instead of 65.

Placement and tree
------------------

The port buffers left setup as it was and lifted hold with an ideal clock from -7.9 to +3.5 ps. The tree is built
as in run 19.

::

    placed: worst slack max 0.2, worst slack min 3.5, 88,768 cells, 75,644 um2
    leaf_buffers 22 root_delay_buffers 8
    slow top_minus_slice_ps -1.7, fast top_minus_slice_ps -19.1
    after repair: func slow setup_wns_ps -7.7 hold_wns_ps 6.2, func fast hold_wns_ps 6.0
    slow clock_pin_slew_max_ps 56.5

Global route
------------

The global route has no overflow on any layer (4,559,875 of 23,131,051 tracks, 19.7%). Setup repair on
global-route wires did not finish. On run 19's tree it ran for 45 minutes on all 1,328 violating endpoints without
printing its first progress line, and on this tree for over 20 minutes on the worst 5%, so the stage now repairs
only slew and hold there and leaves setup to the ECO stage on extracted wires.

::

    func slow setup_wns_ps -97.6 setup_tns_ps -19410.9 hold_wns_ps 6.7
    func fast setup_wns_ps 194.1 setup_tns_ps 0.0 hold_wns_ps 1.8

The worst paths on global-route wires run around the arbitration loop, from ``u_replay.select_old[15]`` to the
slot registers' one-hot bank fields (-97.6 ps). Two nets of that loop, with 20 and 81 loads, take 53 and 86 ps of
wire and reach 160 and 258 ps of slew at their far loads. On estimated wires after the tree, no path missed by
more than 7.7 ps.

Detailed route
--------------

At eight threads the detailed router was stopped by the kernel's out-of-memory killer about 35 minutes in, at
42 GB, with a slice run of about 6 GB beside it on the machine's 48 GB. Detailed routing is therefore a stage of its own that starts from the saved global route
(``5_global.odb``) with four threads.

The detailed route at four threads started at 17:44 from the saved global route and held at 36 to 39 GB. Its
first iterations took 53 and 63 minutes, and the later ones a few minutes each:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Router violations
     - 22,426
     - 3,613
     - 2,813
     - 1,090
     - 1,040

::

    Viol/Layer          M2     M3     M4     M5     V5     M6     V6     M7
    Metal Spacing        2      2      0      3      0    982      0      5
    Short                0      0      0      0      0      6      0     30

The 982 M6 spacing violations that stay are most likely at the windows that the stage cuts in its M6 blockage over
each slice for the slice's M6 pins. The windows leave 0.032 um between a minimum-width wire on the pin's track and
the blockage, which is the spacing to minimum-width metal. The router takes the blockage as wide metal, for which
the technology's spacing table asks 0.072 um, and the interior blockage starts at the pins' inner ends. The route
stayed at about 1,025 violations over the next iterations and was stopped after about three hours to free memory
for a slice run, so there is no routed database, DRC report or extracted timing.

.. image:: 20_top_place_ports.png

Not checked
-----------

Nothing after the global route is checked. Setup on global-route wires misses by 97.6 ps, and whether the ECO
stage on extracted wires can recover the arbitration loop is open. The cause of the M6 violations above is read
from the counts and the technology rules, not from the router's report, which is written only when it ends.
