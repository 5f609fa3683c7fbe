Top synthesis and its threshold-voltage set
===========================================

``paca_vmu`` synthesized with the slices as black boxes, at commit 711ce8b for the second case and with the
mapping set changed by hand for the first. Timing is OpenSTA on the netlist at SS with mode ``func`` constraints
and no wires, so it shows only the logic depth of each path.

The worst path in both cases is the arbitration loop, from the registered lane selects of the replay queue back
into them (``u_replay.select[1]`` to ``u_replay.select[13]``). Mapped with LVT alone it runs through 22 cells,
with a string of ``OR5x1`` and fanout buffers::

    u_replay.select[13]/D (DFFHQNx1_ASAP7_75t_L) 1065.44 1055.66    9.78 (MET)

Placement adds the wires of a cluster about 60 um across, which this margin cannot absorb. With SLVT cells offered
to ABC beside LVT::

    u_replay.select_old[12]/D (DFFHQNx1_ASAP7_75t_L) 1064.73  907.69  157.03 (MET)

.. list-table::
   :header-rows: 1

   * - Mapping set
     - Cells
     - Cell area (um2)
     - SLVT cells
     - Worst slack, no wires (ps)
   * - LVT
     - 43,476
     - 5,590.7
     - 0
     - +9.8
   * - LVT and SLVT
     - 43,380
     - 5,583.6
     - 3,565 (8.2%)
     - +157.0

The top maps with LVT and SLVT, and LVT comes first, so the flops and clock buffers are LVT.
SLVT stays well inside the 32% limit. The slice needs no SLVT, since it keeps over 100 ps of placed slack in LVT.

The top netlist passes early sign-off's lock, constrained and exceptions checks. Its ``sdc`` check fails on the
port drivers, because the top's sign-off configuration still names ``BUFx4_ASAP7_75t_R``, while the constraints
use the LVT ``BUFx4`` of the main flavour.
