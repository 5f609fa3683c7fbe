Slice: whole sign-off run on the locked outline
===============================================

The locked limits now carry the outline as a goal, ``die_area_um2`` at most 8,270 um2 for the slice and at most
200,400 um2 for the top. The slice's routed database of run 26 (build folder of the rebuild, unchanged since)
was signed off again on those limits, so that the top's ``levels`` check reads a slice run made on them:
``signoff run signoff/vmu_slice.toml -j 3 --out build/signoff/vmu_slice --record`` at commit f4da74b.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... die_area_um2=8262.8 ... setup_slack_ns=0.009637 hold_slack_ns=0.008511 ...
    SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 32 minutes with three jobs, beside other work. Every figure equals the slice figures already
recorded in ``runs/signoff.csv``, which the record left unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - This run
   * - die area (um2), goal at most 8,270
     - 8,262.8, no goal
     - 8,262.8, passes
   * - setup at SS (ps)
     - +9.6
     - +9.6
   * - hold (ps)
     - +8.5
     - +8.5
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The slice's port budgets were not changed for this run. The routed top of run 32 delivers the request bus to the
slices' ``lane_*`` pins up to 692 ps after the slice's mean clock arrival at SS (slice 0, 1,283 ps absolute
against a mean of about 591 ps), against the budget of 350 ps, and flat timing still finds 48.6 ps to spare there
because the slice's own part of those paths is short. Those arrivals come from the request trunks that the
placement stage's repair buffered, which the designed trunk drivers replace. The budgets are set from the routed
top that has them.
