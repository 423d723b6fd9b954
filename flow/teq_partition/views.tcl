# teq_partition's own settings for its timing views, sourced by the view stages after the level's setup

# A transition limit at every input but the clock, in ps. The view's input constraints are scalars, taken
# with the partition's SDC driver (a BUFx4 at each input), and the top alone then reads a late input as
# met: in the sixth pass's flat timing, u_spine0.mean_valid reached its partition's pin through an INVx1 at
# 215 ps, and the path missed setup by 57.0 ps that the top's own timing gave as met. Within 60 ps the
# partition's input buffers run a little slower than in the view, and the top's repair must buffer any
# feed that is slower.
set view_input_max_transition 60
