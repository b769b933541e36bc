# Guard step of the lane read side

[tasks]
prove
cover
double

[options]
prove: mode prove
double: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
double: abc pdr
cover: smtbmc yices

[script]
double: read_slang -D DOUBLE_STEP guard_step_formal.sv sgr_lane_read.sv sgr_sync.sv sgr_gray_step.sv sgr_gray_position.sv sgr_icg.sv ICGx1_ASAP7_75t_L.v --top guard_step_formal
~double: read_slang guard_step_formal.sv sgr_lane_read.sv sgr_sync.sv sgr_gray_step.sv sgr_gray_position.sv sgr_icg.sv ICGx1_ASAP7_75t_L.v --top guard_step_formal
prep -top guard_step_formal

[files]
tests/lane/guard_step_formal.sv
rtl/lane/sgr_lane_read.sv
rtl/common/sgr_sync.sv
rtl/lane/sgr_gray_step.sv
rtl/lane/sgr_gray_position.sv
rtl/common/sgr_icg.sv
tests/models/ICGx1_ASAP7_75t_L.v
