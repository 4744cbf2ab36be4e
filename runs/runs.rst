Runs
====

Figures at SS with placement parasitics and ideal clocks unless the record says otherwise. No
run has reached the clock tree, routing or DRC yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - exec-base
     - 26c277d
     - execute unit alone, detailed placement
     - +165 (E2)
     - 0
     - not run
     - not run
     - not run
     - 544
     - exec_stage_balance.rst
   * - exec-r5
     - 7602138
     - execute unit alone, detailed placement
     - +458 (E2)
     - 0
     - not run
     - not run
     - not run
     - 669
     - exec_stage_balance.rst
   * - bank-trial
     - a78be74
     - one rotated bank, detailed route
     - not run
     - not run
     - not run
     - not run
     - DRT-0073, no access
     - not recorded
     - bank_pin_access.rst
   * - tile-p1
     - 26c277d
     - placement repair
     - -7.8
     - -12.8
     - +0.2
     - 0.10 (placement)
     - not run
     - 5,692
     - tile_place.rst
   * - tile-p2
     - working tree at depth 4, before bbb0764
     - placement repair
     - +6.1
     - 0
     - +0.2
     - not run
     - not run
     - 4,944
     - tile_place.rst
   * - tile-p3
     - working tree with the PE rework, before 7602138
     - placement repair
     - +8.1
     - 0
     - +0.4
     - 0.19 (placement)
     - not run
     - 5,176
     - tile_place.rst
   * - tile-p4
     - 0e6d743
     - placement repair
     - -2.0
     - -5.6
     - -0.1
     - 0.17 (placement)
     - not run
     - 5,176
     - tile_place.rst
   * - tile-p5
     - 8e73103
     - detailed placement
     - +6.8
     - 0
     - -41.9 (before hold repair)
     - not recorded
     - not run
     - 5,196
     - tile_place.rst
   * - tile-p6
     - 8e73103
     - placement repair
     - +5.2
     - 0
     - +0.7
     - 0.19 (placement)
     - not run
     - 5,216
     - tile_place.rst
   * - top-p1
     - on tile-p2 views
     - placement repair
     - +2.1
     - 0
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,082 own
     - top_place.rst
   * - top-p2
     - 0e6d743, on tile-p4 views
     - placement repair
     - -0.5
     - -0.5
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,092 own
     - top_place.rst
   * - top-p3
     - 8e73103, on tile-p6 views
     - placement repair
     - -33.6
     - -34.3
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,097 own
     - top_place.rst
