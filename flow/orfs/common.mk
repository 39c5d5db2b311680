# Synthesis settings shared by both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# Map for the slow corner, with LVT first (flops and clock gates) and RVT beside it
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Keep ripple adders out, so that 56-bit compares map to fast prefix logic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flops must have a scan twin, so DFFHQx4 is barred; SLVT is left to timing repair
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL
export SYNTH_MEMORY_MAX_BITS = 4096

export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
