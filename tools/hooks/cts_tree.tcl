# Register tree for laypnr

# Bound skew and leaf slew in the tree builder
# laypnr's builder spends skew on timing unless -max_skew bounds it, and
# -max_slew sets the slew that its leaves aim at on the register pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -max_slew $clock_max_slew
