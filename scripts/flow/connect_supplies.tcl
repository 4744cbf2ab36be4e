# Cells that placement and repair add come without supply connections, which
# the stock flow makes only at its final report.
global_connect
