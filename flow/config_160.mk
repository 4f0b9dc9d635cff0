# pwlc layout settings of the 160 MHz grade: those of the release, with the changes below

include $(dir $(realpath $(DESIGN_CONFIG)))config.mk

# clock tree
export POST_CTS_TCL = $(FLOW_DIR)/g160/cts_post.tcl
