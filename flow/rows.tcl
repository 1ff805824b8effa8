# ============================================================================
# rows.tcl : rows cut around the memories
# ============================================================================

# Rows stop 20 um short of each memory's sides, so that the 40 um gaps
# between memory columns carry wires only, and one row short of its top and
# bottom, so that no rail lies on the memory's Metal1 obstruction. A row piece
# narrower than the TopMetal1 strap pitch could miss every strap, so none is
# kept.
cut_rows -halo_width_x 20 -halo_width_y 3.78 -row_min_width 80
