# teq_partition's own settings for its timing views, sourced by the view stages after the level's setup

# Transition limits at the inputs whose net fans out inside the partition, in ps. The view's input
# constraints are scalars, taken with the partition's SDC driver, a BUFx4, at each input, so the top alone
# reads a late, slow input as met. In the sixth pass's flat timing u_spine0.mean_valid reached its
# partition's pin through an INVx1 at 215 ps, the partition's input buffer then drove 38 loads, and the
# path missed setup by 57.0 ps where the top's own timing read it as met. Of the 541 data inputs, only
# mean_valid (38 loads behind its input buffer) and scan_en (5) fan out; every other drives one load. A
# 60 ps limit on every input was tried: the top's repair then buffered its feeds into the partitions with
# 1,390 more buffers than without a limit, and its global route read setup at -212.0 ps and hold at FF at
# -42.1 ps before repair (-50.6 and -15.1 ps without a limit; -119.1 and -34.9 ps at 150 ps with 60 ps on
# these two pins), and did not converge in its repair rounds.
set view_input_max_transition {mean_valid 60 scan_en 60}
