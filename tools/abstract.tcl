# Abstract writer

# Write a hardened block's abstract
# The block's own shapes are kept unmerged within 2 um of its edges, and the rest is closed, so that the level above
# reaches the side pins between them.
proc write_block_abstract {file} {
    write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $file
}
