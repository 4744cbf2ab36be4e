Execute stage balance and register fanout (runs exec-base and exec-r5)
======================================================================

Both runs place the execute unit alone with ORFS (asap7, SS corner, ideal clock, placement
parasitics, the tile's synthesis settings) and run the project's checks on the detailed
placement::

    ODB=<3_place.odb> EXECUTE_UNITS= openroad -exit -no_init -threads 4 scripts/checks/stage_slack.tcl
    ODB=<3_place.odb> openroad -exit -no_init scripts/checks/register_sinks.tcl

Cause
-----

On the first trial E2 chained the 34-bit magnitude compare into the exponent-difference select,
so the alignment amount waited for the product adder, the compare and an 11-bit subtract in
series, with the integer shifter in the same stage. E5 formed the exponent only after the
leading bit of the shifted sum was known, and E6 chained the sticky OR, the round increment,
the exponent increment and both flush compares before the pack. The control copies were sized
for 15 or 16 mux bits each, and every mux select becomes two to four gate inputs after
synthesis, so the copies reached 30 to 62 sinks.

Fix
---

- The integer shifter moved into E1, and E2's result select reverses the word back for SHL.
- E2 forms the alignment amount as the saturated difference of the exponents for both
  normalizations of X, beside the compare instead of after it.
- E5 prepares the normalized exponent and the next two values with their overflow and
  underflow flags, so E6 only selects by the round carry.
- Copies are sized at 4 mux bits for shifters and swaps, 6 to 8 for selects, and wide operand
  bits are duplicated where they feed the compare, the product and the differences.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - E1
     - E2
     - E3
     - E4
     - E5
     - E6
     - Spread
     - Worst sinks
     - Area (um2)
   * - exec-base
     - 400.5
     - 165.2
     - 386.9
     - 344.5
     - 215.6
     - 276.4
     - 235.3
     - 62
     - 544
   * - exec-r5
     - 500.9
     - 458.2
     - 533.8
     - 534.3
     - 537.5
     - 482.4
     - 79.3
     - 16
     - 669

Slacks are worst setup slacks in ps, the spread limit is 160 ps and the sink limit 16. The unit
matched the reference model on 1,020,000 vectors after every change.

Not checked
-----------

- The balance on the placed tile, with scan flops and the PE's pick logic in front of the
  operand register. Slacks moved by up to 100 ps between runs of nearly identical RTL, so the
  79 ps spread is not a robust margin.
- The worst register sits at exactly 16 sinks. ``result_slot`` drives 168 sinks in the PE's
  output queue, which this change did not touch.
- Hold, which needs the clock tree.
