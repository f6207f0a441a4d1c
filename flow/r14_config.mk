# Release 1.4: release 1.3's stages and settings, with a clock tree that
# keeps the core clock's insertion delay within its limit.
include $(dir $(lastword $(MAKEFILE_LIST)))r13_config.mk

# The tree builder balances the branches behind clock gates against the
# free ones only as far as its skew limit asks. At 0.25 ns the registers
# behind engine 0's context gates came last, over the insertion limit. At
# 0.05 ns it chose inverters for some layouts, with an inverter of drive 1
# at the root of a gated branch, so the tree keeps to buffers, as it did by
# itself at 0.25 ns (Specification, Budgets).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.05 \
	-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
