Paca-VMU integration
====================

Paca-VMU is handed to chip integration as one hard block, ``paca_vmu``, 408.672 um wide and 490.320 um tall. It
holds the top logic in a strip along the west edge and eight copies of the bank slice ``vmu_slice`` in a column
east of it, slice 0 at the north. Signals are routed up to M7, and the supplies are taken on M9. Requests enter the
west edge from the load-store unit and load data leaves the east edge toward the register file's write port. The
north and south edges carry no pins.

The block comes in two revisions with the same outline, pins, slices and constraints. The base ships first. The
bounded revision, for the next stepping, is a functional ECO of the base's routed top that adds the retry bound N
(Paca-VMU specification, section Retry bound (bounded revision)). The ECO is confined to the top. It adds at most
150 cells and moves at most 400, and leaves the slices and the clock tree as they are.

Neither revision is signed off. The slice passes its whole sign-off run (run records 22 and 36), and the top's
misses are listed in the section Open misses.

Views
-----

``make handoff`` builds the views of both revisions into ``build/handoff/base/`` and ``build/handoff/bounded/``,
and ``make handoff-base`` and ``make handoff-bounded`` build one of them each. The base's views come from the routed
top in ``build/paca_vmu/`` and the routed slice in ``build/vmu_slice/``. The bounded revision's come from the same
slice and from the routed top that its ECO stage writes into ``build/bounded/paca_vmu/`` (``6_final.odb``, ``.v``,
``.spef`` and ``.gds``). That stage has been run only up to its incremental global route, so the bounded
revision's views have not been built. The views are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``paca_vmu.gds``
     - layout of the block, with the slices' layouts merged in
   * - ``paca_vmu.v``, ``vmu_slice.v``
     - final netlists. ``paca_vmu.v`` instantiates ``vmu_slice`` eight times
   * - ``paca_vmu.spef``, ``vmu_slice.spef``
     - extracted parasitics of each level, for every corner
   * - ``paca_vmu.lef``, ``vmu_slice.lef``
     - abstracts
   * - ``paca_vmu_slow.lib``, ``paca_vmu_typical.lib``, ``paca_vmu_fast.lib``
     - timing models of the block
   * - ``vmu_slice_slow.lib``, ``vmu_slice_typical.lib``, ``vmu_slice_fast.lib``
     - timing views of the slice, as the top reads them
   * - ``paca_vmu_slow_clock.txt`` and the same for typical and fast
     - mean clock arrival at the top's registers, and the clock pin of the register taken as its reference
   * - ``constraints/``
     - constraints of both levels for modes ``func`` and ``shift``
   * - ``vmu_slice_budgets.csv``
     - the slice port budgets of both modes, generated from ``constraints/vmu_slice.sdc``

The kit has one set of extraction rules (``rcx_patterns.rules``, one process corner), which serves the slow,
typical and fast corners alike. Each level therefore has one SPEF, which is read at every corner, and no corner
scaling is applied to it.

Each timing model is written in a session that reads one corner only, because a session with several corners
loaded gives every model the slow clock-to-output delays. The models are written from the routed top and its SPEF
with the functional constraints, the clock propagated and ``scan_en`` free, so that they also hold the arcs of
mode ``shift``. They leave out the port drivers and loads of the constraints, which belong to the chip. Note that
the top's models take the setup and hold of each input at no input slew. Unlike the slice views, which bound setup
over a 150 ps input slew (Paca-VMU specification, section Slice port budgets), they are optimistic for a slow edge
at a west pin.

The abstract obstructs every metal layer from M1 to M9 over the whole outline, the supply straps included, so the
chip routes no signal over the block.

The mode files source ``constraints/paca_vmu.sdc`` or ``constraints/vmu_slice.sdc`` by a relative path, so they
are read from the folder that holds ``constraints/``. Those two files source the sign-off tool's helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which finds the register whose clock arrival is nearest the mean.
Without that helper, ``outside`` can be set to ``-clock clk -reference_pin`` with the clock pin named in the clock
file of the corner that is timed.

``make handoff-base`` was run on the final database of run 32 (the rebuilt top, without its ECO) and the routed
slice of run 26, and wrote every file of the base. ``make handoff-bounded`` was not run, since its routed top does not
exist. No view has yet been read back by a chip-level tool.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Pins
   * - west
     - beside slice p, north to south
     - ``scan_in[2p]``, then lanes 2p and 2p+1, each as ``req_addr``, ``req_enable`` and ``req_data`` from the
       top bit down, then ``scan_in[2p+1]``
   * - west
     - channel between slices 3 and 4
     - ``req_valid``, ``req_ready``, ``req_config``, ``req_store`` and ``req_tag`` north of ``clk``, then
       ``rst_n`` and ``scan_en`` south of it
   * - east
     - beside slice p
     - ``ld_data`` of lanes 2p and 2p+1 and ``scan_out[2p]``, ``scan_out[2p+1]``, each level with the slice pin
       that drives it
   * - east
     - channel between slices 3 and 4
     - ``ld_valid`` and ``ld_tag``

Signal pins lie on M4 and M6, and ``clk`` on M6 at the middle of the west edge. The widths and functions of the
ports are given in the interface description (Paca-VMU interface, section Top ports). Every port that switches has
a buffer beside it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Edge
     - Mode ``func`` (ps)
     - Mode ``shift`` (ps)
   * - ``req_valid``, ``req_config``, ``req_store``, ``req_tag``, ``req_addr``, ``req_data``, ``req_enable``
     - in
     - west
     - 450
     - 450
   * - ``req_ready``
     - out
     - west
     - 500
     - 560
   * - ``scan_en``, ``scan_in``
     - in
     - west
     - 450
     - 450
   * - ``ld_valid``, ``ld_tag``, ``ld_data``
     - out
     - east
     - 560
     - 560
   * - ``scan_out``
     - out
     - east
     - 560
     - 560

The figures are maximum input and output delays, and every minimum delay is 0. They count from the mean clock
arrival at the top's registers (section Clock). With the chip's registers clocked at that arrival, the chip has
450 ps from its launching register to a west input pin, and 560 ps from an east output pin to its capturing
register, setup included (500 ps from ``req_ready`` in mode ``func``). The budgets assume a ``BUFx4_ASAP7_75t_L``
driving each input and 5 fF on each output.

``rst_n`` is asynchronous at the pin and has no budget at the chip. Inside the block its wire to the first
synchronizer stage is bounded to 500 ps, and it has no hold check.

The slice port budgets are the partition budgets inside the block. They are given in ``vmu_slice_budgets.csv``
and in the slice constraints, and derived in the specification (Paca-VMU specification, section Slice port
budgets). They concern the chip only where it times the block flat from the netlists.

Clock
-----

``clk`` is the only clock. Mode ``func`` times it at 1.111 ns (900 MHz) with ``scan_en`` low, and mode ``shift``
at 10 ns (100 MHz) with ``scan_en`` free. The block's constraints take 30 ps of setup and 8 ps of hold
uncertainty, and 5% on-chip variation early and late on cells and wires (10% on the SRAMs, which have a typical
view only).

The slices hang on a distribution of their own, which passes the same buffers and length of wire to every slice
pin. The top's registers hang on a tree whose root delay makes their mean latency at SS equal to that of the
slices' registers (Paca-VMU specification, section Clock tree). The insertion delay is therefore long, and the
port budgets count from the mean arrival at the top's registers, not from the clock pin. The arrival is taken at each
register midway between its early and late figures, with the slices' own registers and the clock gates left out.

No run record gives the insertion delay of a routed top. The last recorded figures are those of the tree in run
24, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice clock pins (ps)
     - Slice registers, mean (ps)
     - Top registers, mean (ps)
   * - slow
     - 332.2
     - 622.0
     - 618.7
   * - fast
     - 204.4
     - 353.7
     - 336.7

Because the top's tree is balanced at SS, the top's registers are clocked about 17 ps ahead of the slices' at FF.

Each hand-off folder holds, for each corner, the mean arrival measured on the routed top that its views come from,
with the register nearest that mean (``paca_vmu_<corner>_clock.txt``). The figure is taken from an ideal edge at
``clk``, without the port's driving cell. A chip register that exchanges data with the block is held to the
budgets above when it is clocked that long after the edge at ``clk``.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, with no power switch. Each is taken on 21 M9 straps, 1.6 um
wide, which run the full height of the block in VDD and VSS pairs on a 20.16 um pitch.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process
     - Supply (V)
     - Temperature (C)
   * - slow
     - SS
     - 0.63
     - 100
   * - typical
     - TT
     - 0.70
     - 25
   * - fast
     - FF
     - 0.77
     - 0

Setup is signed off at SS, and hold at SS and FF.

The static IR drop of the block is limited to 3% of the supply on each rail, with 2.5 mW for each of the 32
SRAMs. Because the drops of the levels add, that limit is shared out as 1.0% inside a slice and 2.0% in the top. The
drop of the chip's own grid up to the block's M9 straps is not part of it and must be budgeted by the chip.
Sign-off's power check reads 262.4 mW for the block at TT on the sustained workload, with each slice counted at
the 24.79 mW of its own run (run 31's whole run).

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and passes a two-flop synchronizer and one register stage
inside the block (Paca-VMU specification, section Reset). It must be low at two consecutive rising edges of ``clk``
at which ``scan_en`` is low. After a scan shift only the edges after ``scan_en`` falls count. ``req_ready`` and
``ld_valid`` are low while the reset is taken. The first transfer can be accepted at the fourth edge after the one
at which ``rst_n`` is first sampled high. Every load not yet returned is lost, and the SRAMs are not cleared.

Scan
----

The block has 16 scan chains, shifted with ``scan_en`` high in mode ``shift``. ``rst_n`` is free while ``scan_en``
is high. Chain ``c`` runs from
``scan_in[c]`` through top registers placed beside slice ``c/2`` (integer division), then through that slice's
chain ``c mod 2``, to ``scan_out[c]``. The top's 9,207 scan flops are stitched by location in 16 runs of at most
576 (``flow/scripts/top_stitch.tcl``), and each slice's 1,248 flops in two chains of 624
(``flow/scripts/scan_stitch.tcl``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Top flops
     - Slice flops
     - Length, base
     - ``scan_out`` against ``scan_in``
   * - 0 to 14
     - 576
     - 624
     - 1,200
     - same polarity
   * - 15
     - 567
     - 624
     - 1,191
     - inverted

ASAP7's scan flop has only an inverted output, so each flop inverts the chain, and a chain of odd length delivers
its input inverted. The counts are those of the scan shift run on run 27's final netlists (run record 31: 16
chains, 19,191 flops, each on one chain). The scan shift has not been run on the rebuild of run 32.

The bounded revision adds two 3-bit registers, N and the retry count R, so 6 scan flops. Its ECO stitches them into
existing chains, which are not yet chosen. Its chain lengths are therefore the base's with those 6 flops added to
chains still to be decided, 19,197 flops in all, and a chain that takes an odd number of them changes its output
polarity.

Configuration field N
---------------------

N exists in the bounded revision only. The base ignores the bits that carry it.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset
     - Written by
     - Function
   * - retry bound N
     - 3
     - 0
     - every configuration packet, lane 0 ``req_data[42:40]``
     - the retry cycles that the older vector in arbitration may take before the younger one is held back, 0 for
       no bound

N cannot be read back. With N = 0 the bounded revision behaves at every port exactly as the base. While a hold is
in force, ``req_ready`` is low and the younger vector's lanes present no requests, until the older vector retires
(Paca-VMU interface, section Retry bound (bounded revision)). Software for the bounded revision must write N in
every configuration packet, because a packet that leaves other values in those bits, which the base allows, sets
a bound. N should be set above the conflicts of the kernels' own access patterns, since a vector with more than
N+1 lanes on one bank raises a hold on its own.

Open misses
-----------

The top's misses stand in the project's pending list with their figures. The layout and timing misses were
measured on run 27's route without the ECO (run records 28, 29 and 31), and the throughput on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup and hold (``paca_vmu:slack``)
     - setup -50.2 ps at SS in mode ``func``, from ``u_replay.select_old[18]`` to the replay queue's one-hot
       register, 662 of 45,129 endpoints, 12.88 ns in all. Hold -8.6 ps at SS, -7.6 ps at TT and -6.1 ps at FF in
       both modes, from ``req_data[41]`` into the ingress registers, 4 endpoints
   * - slew (``paca_vmu:electrical``)
     - pins over the 320 ps slew limit in both modes, 70 at SS, 13 at TT and 5 at FF. The worst is
       ``place41178/A`` at 374.3 ps at SS
   * - routing (``paca_vmu:routing``)
     - 2 router violations on M6 at (399.5 to 400.2, 160.45) um on ``net43953``, one against the M6 blockage over
       slice 5 and one against ``net51092``
   * - LVS (``paca_vmu:lvs``)
     - 1 group of shorted nets, ``net43953`` to ``net51092``, at the same place
   * - static IR drop (``paca_vmu:ir``)
     - VSS 8.9% (62.3 mV) against the top's 2.0%, at a cell on the north rail of a channel. VDD passes
   * - flat timing (``flat-timing``)
     - setup -90.2 ps at SS in mode ``func`` (13.361 ns in all) on the read-data crossing from slice 0 to slice
       7, and -4.3 ps on the request crossing. Hold -7.6 ps at SS from ``req_data[41]`` in both modes. The fast
       corner passes in both modes
   * - sustained workload (``paca_vmu:goals:bench_vectors_per_cycle``)
     - 0.8392 vectors per cycle against at least 0.85, the mean of 30 windows of 2,000 vectors in bench run
       ``test=workload``

Two of them concern the chip directly. The block misses 900 MHz at SS inside the top. The hold miss at
``req_data[41]`` means that, until it is closed, the chip must keep the west inputs stable for 8.6 ps after the
block's mean clock arrival at SS (6.1 ps at FF) instead of 0.

The throughput miss lies in the cycle rules and not in the layout, so it holds for every build of both revisions.
Each element-masked store takes two bank cycles for its read-modify-write, because the SRAM macro has no write
mask, and random gathers meet bank conflicts. The design is not changed for it.

The top is being rebuilt with fixes for the drop and the slice input slews (run records 30 and 32). Its route
without the ECO reads VSS 3.5% (24.5 mV), setup -70.2 ps and hold -13.6 ps at SS on extracted wires, 520 slice
inputs over the views' 150 ps slew budget, and 8 router markers on M6 at the slices' edges. Its ECO's repair
reached -7.8 ps of setup before its own route. No whole sign-off run has read the rebuild.

The bounded revision has no routed database yet, so it has no views and no whole sign-off run. Its bench reads
the same 0.8392 vectors per cycle with N = 0 (``paca_vmu_bounded:goals:bench_vectors_per_cycle``).
