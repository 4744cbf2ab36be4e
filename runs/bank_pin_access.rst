Pin-access trial of a rotated bank (run bank-trial)
===================================================

The plan rotates the four scratchpad banks by 90 degrees with their pins facing north, which
makes the south strip about 30 um tall and the die about 370 x 225 um. The first top floorplan
was to route one rotated bank to its pins as a trial (``flow/anvil_bank_trial``: one
``fakeram_256x64`` alone, every signal pin routed to the north edge of a small block).

The router found no access point on the rotated macro::

    [ERROR DRT-0073] No access point for u_ram/rd_out[0].

R90 and MXR90 failed in the same way. The same trial with the bank upright (R0) routed with no
violations. The bank's pins are short M4 stubs on its west edge inside the macro's own M4
obstruction, so only a planar M4 wire from the west reaches them. Rotated, that edge faces
north or south and its M4 stubs lie across the M4 preferred direction.

Following the plan's fallback, the banks stand upright with their pins facing west toward their
logic, and the strip is 47.52 um tall. The die came to 448.85 x 278.64 um (1.61:1) with the
first tile (101.5 um side) and to 431.57 x 270.00 um (1.60:1) with the tile at depth 4 (97.2 um
side), against about 370 x 225 um (1.65:1) in the plan. The outline is a recorded miss.
