set proof_dir $::env(PROOF_DIR)

# As the bank sets them
set parameters {-G GROUPS=8 -G LINE_W=11 -G SLOTS=8}

proc read_step {queue_file name parameters} {
    yosys read_verilog -lib models/ICGx1_ASAP7_75t_R.v
    yosys read_slang --top llc_request_queue {*}$parameters $queue_file rtl/llc_buffer_track.v rtl/llc_clock_gate.v
    yosys hierarchy -top llc_request_queue
    yosys proc
    yosys flatten

    # Each register is cut into an input for its value and an output for its next value. Each clock gate is cut into
    # outputs for its enables and an input for its clock, so that equal enables stand for equal gated clocks.
    yosys expose -evert t:ICGx1_ASAP7_75t_R
    yosys expose -evert-dff t:\$dff
    yosys opt_clean -purge
    yosys select -assert-none t:\$*ff* t:\$*latch* t:\$mem* t:ICGx1_ASAP7_75t_R
    yosys rename llc_request_queue $name
}

# ORIGINAL
read_step rtl/llc_request_queue.v original_step $parameters
yosys design -stash original

# MUTANT
read_step $proof_dir/llc_request_queue_mutant.v mutant_step $parameters
yosys design -copy-from original original_step

yosys write_json $proof_dir/steps.json
yosys write_verilog -noattr $proof_dir/steps.v
