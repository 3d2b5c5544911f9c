# READ TREE
# The OR of the banks runs per channel, per column and across the gap, so that one 64-bit
# bus leaves the band. Keeping the channel and column sums stops ABC from merging the tree
# across channels, which draws every capture output to one place at a channel's mouth.
select -assert-count 2 smp_buf*/w:channel_or smp_buf*/w:column_or
setattr -set keep 1 smp_buf*/w:channel_or smp_buf*/w:column_or
