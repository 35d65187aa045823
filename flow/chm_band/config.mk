# ============================================================================
# config.mk    Synthesis settings of the band partition
# ============================================================================

export DESIGN_NAME     = chm_band
export DESIGN_NICKNAME = chm_band

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/chm_band.sdc

# The band is mapped with the speed script. The area script builds its NCO
# and sum adders as ripple chains of 6 to 7 ns, which placement cannot
# recover at 8.50 ns.
export ABC_AREA = 0

# ABC leaves about as many buffers as logic cells (30,000 of them drive 1),
# and they pin its cones together in placement. The band is placed without
# them (flow/tcl/place_global.tcl) and repair_design buffers the placed
# nets, so the band's size counts its cells without them.
export REMOVE_ABC_BUFFERS = 1
