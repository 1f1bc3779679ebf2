GRADE_TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The released top's settings, with the grade's below them.
include $(GRADE_TOP_FLOW_DIR)/../goby_olu/config.mk

# SETUP MARGIN
# The 900 MHz top aims its repairs at +50 ps, its own goal. The grade's goal is +10 ps, and on the seven-slot
# layouts the flow reads setup about 7 ps better than sign-off (+23.8 against +17.0 ps), so the repairs aim at
# +20 ps and add no buffers for slack beyond it.
export SETUP_SLACK_MARGIN = 20

# CLOCK TREE
# The released leaf trees, with BUFx6f driving every sink cluster. Left to choose, the tree builder gave the trees
# behind the grade top's clock gates 159 BUFx12f leaf drivers against release 1.4's 105, and the top's own
# functional peak rose 0.2 mW over its release 1.3 figure scaled with the clock.
export TOP_LEAF_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 20 -apply_ndr none \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_SL

# POWER RECOVERY
# After the tree's repair, drive strength and Vt are given back on paths with over 60 ps of setup slack. Above
# 100 ps, as in the grade's partition, it resized 19 cells and gave 0.12 mW; above 60 ps it resizes 2,336 and
# gives 0.04 mW more. Above 40 ps the post-route hold ECO needed 752 cells and moved routed cells.
export POST_CTS_TCL         = $(GRADE_TOP_FLOW_DIR)/post_cts.tcl
export GRADE_RECOVER_MARGIN = 60
