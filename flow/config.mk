# PLATFORM
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
VT_BASE          := L
VT_FAST          := SL
# Every stage runs on this many threads, fixed, so that a build repeats: the result of a stage may depend on the count.
# At 8 the detailed route took 7,532 s on the 15-core build machine, which put a clean build at about six and a half hours.
THREADS          := 12

# SYNTHESIS
DESIGN           := bcp
RTL_FILES        ?= $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
KEEP_MODULES     := bcp_lane bcp_pm_file bcp_agu bcp_ahb bcp_bmu bcp_cfg bcp_stream_in bcp_stream_out bcp_traceback \
                    bcp_xbar_rd bcp_xbar_wr bcp_sync bcp_reset_sync bcp_clock_gate \
                    bcp_sram_sample bcp_sram_twiddle bcp_sram_survivor bcp_sram_config
# Flops must map to DFFHQNx*, whose scan twins are SDFHx*.
DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD_PS  := 1000

# FLOORPLAN
# The outline was fixed at the RTL freeze: 56% utilization of that netlist, 1.3:1.
CORE_WIDTH       := 213.408
CORE_HEIGHT      := 164.160
MACRO_AREA       := 10264
CORE_MARGIN      := 2.16
LANE_TILES       := 4
MACRO_HALO       := 2
CONFIG_BLOCKAGE  := 20
SAMPLE_PIN_RANGE := 55 105
RESULT_PIN_RANGE := 20 65

# POWER
TAP_DISTANCE     := 25
STRAP_M7_PITCH   := 21.6
MESH_PITCH       := 10.8
MESH_WIDTH       := 1.6
MESH_WIDTH_NORTH := 2.0
BUMP_PITCH       := 50
BUMP_PAD         := 16

# SCAN
SCAN_CHAINS_CORE := 16
SCAN_CHAINS_HCLK := 1

# PLACEMENT
PLACE_DENSITY    := 0.60

# BIT-SLICE PLACEMENT
# Every lane register, in crossbar order (lane, operand, bit), one band of columns a group of stages, bands separated
# by |: M1 with the clipped soft values, M2, CP to RS with the accumulators, and the add-compare-select inputs. The
# path-metric banks (state, bit) follow in the band below them. Synthesis keeps the RTL's array entries, so an
# accumulator's two partial sums are acc_re[0] and acc_re[1].
SLICE_LANE_PATH    := gen_lane[*].u_lane
SLICE_OPERANDS     := m1_a m1_sum_low[0] m1_carry_low[0] m1_sum_high[0] m1_carry_high[0] \
                      m1_sum_low[1] m1_carry_low[1] m1_sum_high[1] m1_carry_high[1] \
                      m1_sum_low[2] m1_carry_low[2] m1_sum_high[2] m1_carry_high[2] \
                      m1_sum_low[3] m1_carry_low[3] m1_sum_high[3] m1_carry_high[3] \
                      bm_soft_q[0] bm_soft_q[1] bm_soft_q[2] m1_rot_q m1_half_q m1_cmac_q m1_bm_q | \
                      m2_a m2_prod[0] m2_prod[1] m2_prod[2] m2_prod[3] m2_rot_q m2_half_q m2_cmac_q | \
                      cp_a cp_re cp_im cp_rot_q cp_half_q cp_cmac_q bf_ur bf_ui bf_vr bf_vi bf_sticky_re bf_sticky_im \
                      bf_swap_re bf_swap_im acc_re[0] acc_re[1] acc_im[0] acc_im[1] rs_result | \
                      rd_code_low_q[0] rd_code_high_q[0] acs_bmx_q[0] acs_bmy_q[0] acs_ndx_q[0] \
                      rd_code_low_q[1] rd_code_high_q[1] acs_bmx_q[1] acs_bmy_q[1] acs_ndx_q[1] \
                      rd_code_low_q[2] rd_code_high_q[2] acs_bmx_q[2] acs_bmy_q[2] acs_ndx_q[2] \
                      rd_code_low_q[3] rd_code_high_q[3] acs_bmx_q[3] acs_bmy_q[3] acs_ndx_q[3]
SLICE_PM_PATH      := u_pm_file
SLICE_PM_REGISTERS := pm_bank0_q pm_bank1_q
SLICE_PM_WIDTH     := 12
SLOT_ROWS          := 16
SLOT_TOLERANCE     := 1.0

# CLOCK TREE AND REPAIR
CLOCK_DELAY_CELL          := BUFx2_ASAP7_75t_L
CLOCK_DELAY_STEP_PS       := 22
CLOCK_SKEW_TARGET_PS      := 35
CLOCK_INSERTION_TARGET_PS := 328
HOLD_MARGIN_PS    := 5

# ECO ON THE ROUTED DATABASE
# The ECO times the nets that it reroutes on placement estimates. In run r11 it read +5.3 ps at SS with a margin of
# 5 ps, and the extraction after its route read -18.9 ps: the setup margin covers those 24 ps.
ECO_SLEW_MARGIN     := 10
ECO_SETUP_MARGIN_PS := 25
ECO_SETUP_MOVES     := vt_swap,sizeup,swap
ECO_LONG_NET_UM     := 50

# ROUTING
LAYER_ADJUSTMENT    := 0.25
LAYER_ADJUSTMENT_M2 := 0.4
ANTENNA_ROUNDS      := 3
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
