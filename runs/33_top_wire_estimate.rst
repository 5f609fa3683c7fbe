Top: the global-route wire estimate against extraction on run 32's route
========================================================================

Setup at SS fell by 50 ps (run 27) and 70 ps (run 32) between the global route and extraction, so the repairs
before the route worked on figures that sign-off does not see. This run compares the two on run 32's routed
database and sets the top's estimate from the comparison. No stage was run again.

``flow/scripts/top_wire_estimate.tcl`` (``make paca_vmu-wire-estimate``) loads the routed database, reads its
extracted parasitics (``5_route.spef``) and takes the worst setup paths at SS, clock paths included. It then
estimates the same database from its global route once for each set of layer values in ``WIRE_RC``, and compares
every net on those paths by resistance, capacitance, the worst wire delay on the paths, and the delay of the cell
arc that drives it. It ran directly with openroad on copies of run 32's files at two or three threads, once on
the worst 200 paths and once on the worst 2,000 (about 5 and 10 minutes, 4 GB).

The routed database still holds the global route's guides (953,123 on 101,197 nets, as ``5_global.odb``), so the
estimate and the extraction are taken on the same netlist. From those guides the estimate reads -1.8 ps, against
+0.4 ps in the route stage's own session.

Where the estimate differs
--------------------------

Platform values, worst 200 paths (518 nets), sums over the nets and delays in ps per net:

::

    kind          nets   grt_um  c_est_ff  c_ext_ff c_ratio r_est_ohm r_ext_ohm r_ratio wire_est wire_ext wire_err worst_err cell_err
    clock           97     3642       594       489   1.21    126538    106678   1.19     3.46     3.12     0.34     8.80     0.81
    spine          162    12253      1924      2399   0.80    331450    299143   1.11    13.80    19.68    -5.88   -28.35    -2.69
    local          259     2439       355       358   0.99    134480    120651   1.11     1.49     1.64    -0.14    -8.38    -0.12

The worst 200 endpoints are all reached through the read-data spine (the worst, slice 7's ``rd_local[7]`` to
slice 0's ``rd_bus[1799]``, passes seven repeaters over the column), so they hold no request-bus or slice-input
net. The worst 2,000 hold all five kinds:

::

    kind          nets   grt_um  c_est_ff  c_ext_ff c_ratio r_est_ohm r_ext_ohm r_ratio wire_est wire_ext wire_err worst_err cell_err
    clock          352    13166      2085      1621   1.29    494279    413788   1.19     3.26     2.68     0.58    10.06     1.38
    spine         1948   130046     19888     26031   0.76   3012407   2774300   1.09     9.81    14.98    -5.17   -28.35    -3.80
    request        277    39296      6351      6597   0.96   1499582   1215293   1.23    51.25    53.47    -2.22   -38.99     2.12
    slice_input    102     4915       886       980   0.90    181996    133027   1.37    13.68    14.26    -0.58    -9.69    -2.05
    local         2465    19081      2954      2720   1.09   1037876    848708   1.22     1.31     1.28     0.04    20.30     0.11

The spine is the main fault. Its capacitance is 20 to 24% low, and each spine stage is about 8.6 ps faster in the
estimate than extracted (5.9 ps in the wire, 2.7 ps in the driver), which over six or seven stages is most of the
70 ps. The spine's M7 lines stand at minimum pitch over the whole column, and most of their extracted
capacitance is coupling to the neighbouring bits: ``net65560`` (``rd_bus[1799]`` into slices 0 and 1) carries
21.5 fF, 18.0 fF of it coupling, against 15.0 fF estimated. The clock nets are the other way round, with 21 to
29% too much capacitance and 19% too much resistance, so the estimated tree is slower than the extracted one, as
run 28 found. The per-layer fit over the 2,000 paths (per micron of global route):

::

    layer      grt_um     drt_um   ratio     c_fit_ff    r_fit_ohm
    M2          29624      25341    0.86       0.1470        30.36
    M3          68287      64264    0.94       0.1802        31.14
    M4          15254      15773    1.03       0.1555        17.77
    M5          20438      19191    0.94       0.1722        18.15
    M6           7445       6060    0.81       0.2076        17.50
    M7          65457      64701    0.99       0.2164        10.69

M7 carries 47% more capacitance than the platform's value, M3 17% and M6 18%, while M2 and M4 carry less. The
fitted resistance is 6 to 34% below the platform's on M2 to M5 and M7, and 48% above it on M6. The global route's
lengths are within 6% of the detailed route's on M3, M4, M5 and M7, while M2 and M6 route 14% and 19% shorter
than their guides. The fit over the 200 paths alone agrees within 6% on M4, M5 and M7 but puts M2 at 0.075 fF/um,
where it has little length, so the 2,000-path fit was taken.

Wire delay at equal totals
--------------------------

With the fitted values alone, resistance and capacitance match the extraction within 5% on every kind but the
clock nets (capacitance 20% high) and the slice inputs (22% low). The wires are still faster than extracted, by
33% on the spine (10.1 against 15.0 ps a net), 17% on the request trunks and 34% on the slice inputs. The
delay calculator's models of the spine net above show why:

::

    extracted   Pi model C2=2.85 Rpi=0.99 C1=21.74, Ceff=17.78    wire 22.3 ps
    estimated   Pi model C2=3.31 Rpi=0.82 C1=14.87, Ceff=14.78    wire 14.3 ps (platform values)

The extracted network puts more resistance between the driver and the far capacitance (0.99 against 0.82
kohm), which shields the driver: its effective capacitance is 72% of the total against 81% in the estimate, and
the wire carries more of the stage's delay. On the 200 paths
the fit alone brought the estimated WNS only to -10.2 ps, and it left the endpoints 63.4 ps optimistic on average
against 54.1 with the platform's values. Resistance raised over a first fit by 30%, 60% and 100% left the 200
endpoints 43.7, 18.7 and -20.6 ps optimistic, and gave an estimated WNS of -45.8, -114.0 and -227.0 ps. At 30%
the request trunks' wires were already 9.3 ps a net slower than extracted on the 2,000 paths, and at 60% and
100% the estimated WNS lies far below the extracted -70.2 ps. Which paths set it there was not examined. The top's values are therefore the fit with 30% more resistance on M2 to M7
(``flow/scripts/top_layer_rc.tcl``). M1 carries no top signal and the vias keep the platform's values.

Before and after
----------------

On the same routed database at SS (``make paca_vmu-wire-estimate`` with ``WIRE_RC`` naming the platform's file
and the top's, and ``PATHS=2000`` for the wider set). The endpoint error is the estimate's slack less the
extracted slack, averaged over the endpoints, and the stage error is the wire and driver error of a net added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform values
     - Top values
     - Extracted
   * - WNS (ps)
     - -1.8
     - -27.8
     - -70.2
   * - TNS (ps)
     - -1.8
     - -228.5
     - -9,984.9
   * - endpoint error, worst 200 (ps)
     - +54.1
     - +45.5
     -
   * - endpoint error, worst 2,000 (ps)
     - +31.8
     - +13.2
     -
   * - spine stage error, worst 200 (ps a net)
     - -8.57
     - -2.90
     -
   * - clock stage error, worst 200 (ps a net)
     - +1.15
     - +1.11
     -
   * - local stage error, worst 200 (ps a net)
     - -0.26
     - -0.49
     -

The top's values on the worst 2,000 paths:

::

    kind          nets   grt_um  c_est_ff  c_ext_ff c_ratio r_est_ohm r_ext_ohm r_ratio wire_est wire_ext wire_err worst_err cell_err
    clock          352    13166      1946      1621   1.20    514195    413788   1.24     3.37     2.68     0.69    13.01     1.18
    spine         1948   130046     24820     26031   0.95   3316816   2774300   1.20    12.52    14.98    -2.46   -22.64     0.86
    request        277    39296      6616      6597   1.00   1556472   1215293   1.28    56.21    53.47     2.73    31.65     2.48
    slice_input    102     4915       767       980   0.78    170537    133027   1.28    11.74    14.26    -2.52   -14.08    -1.95
    local         2465    19081      2760      2720   1.01   1012947    848708   1.19     1.25     1.28    -0.02    23.03    -0.18

The spine stage is now 1.6 ps a net faster than extracted instead of 9.0, and the request trunks are 5.2 ps a net
slower, so the repair before the route will do somewhat more on the trunks than they need. The clock nets are
1.9 ps a net slower than extracted, against 2.0 with the platform's values.

Slice
-----

The slice keeps the platform's values. On its own routed database (``build/vmu_slice/5_route.odb`` and its
extraction, read in a session outside the flow) the platform's values read 15.4 ps at SS from the global route
against 5.7 ps extracted, and the top's values read 13.6 ps. They take only 1.8 of the slice's 9.7 ps between
estimate and extraction, since the slice has no M7 and no spine and the fit holds no slice net. A change to the
slice's estimate would also rebuild the slice and its views, and with them the whole top.

Not checked
-----------

No stage ran with the new values. The top's placement, tree and route stages read them from the next rebuild on
(their stamps include the file), and whether the route stage's repair then closes the extracted setup is not
known. The 30% was chosen from three trial factors on a first fit and one check on the final fit, on one route.
The clock tree stage now builds on clock wires 28% lighter and 63% more resistive per micron than before,
and its result was not seen. Hold and the fast corner were not compared. The placement values were derived but not compared against a
placement estimate, and the clock nets remain 13 to 20% heavy in the global-route estimate.

The estimate on the routed database reports ``EST-0026`` (``Missing route to pin``) for D, SE and SI pins, 1,000
messages before its limit (176 nets among them), which the same estimate on ``5_global.odb`` does not. Both give
-1.8 ps and the same TNS, and the cause was not examined. Nor were the 2.2 ps between the route stage's own +0.4
ps and the -1.8 ps from the saved guides, or the ``STA-1652`` warnings on port nodes (``pin ld_tag[5]:8 not
found``) while the extraction is read.
