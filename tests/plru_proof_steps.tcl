set proof_dir $::env(PROOF_DIR)

# As the bank sets it
set parameters {-G GROUPS=8}

proc read_step {plru_file name parameters} {
    yosys read_verilog -lib models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v
    yosys read_slang --top llc_tag_pipe {*}$parameters rtl/llc_tag_pipe.v rtl/llc_tag_sweep.v rtl/llc_tag_write_queue.v \
        $plru_file rtl/llc_plru_ram.v rtl/llc_tag_ram.v rtl/llc_tag_outcome.v rtl/llc_secded40_enc.v rtl/llc_clock_gate.v
    yosys hierarchy -top llc_tag_pipe
    yosys proc
    yosys opt_expr -mux_undef
    yosys flatten

    # The lane select is the only source of undefined bits, and no set index reaches them
    yosys techmap -map +/techmap.v t:\$shiftx
    yosys setundef -zero

    # Each register is cut into an input for its value and an output for its next value. Clock gates and macros are
    # cut at their pins, so that the check models a macro's read register and the rows that it looks at.
    yosys expose w:s1_codeword w:u_queue.push w:u_queue.push_codeword
    yosys expose -evert t:ICGx1_ASAP7_75t_R t:fakeram_256x128 t:fakeregfile_128x64
    yosys expose -evert-dff t:\$dff
    yosys opt_clean -purge
    yosys select -assert-none t:\$*ff* t:\$*latch* t:\$mem* t:ICGx1_ASAP7_75t_R t:fakeram_256x128 t:fakeregfile_128x64
    yosys rename llc_tag_pipe $name
}

# ORIGINAL
read_step rtl/llc_plru.v original_step $parameters
yosys design -stash original

# MUTANT
read_step $proof_dir/llc_plru_mutant.v mutant_step $parameters
yosys design -copy-from original original_step

yosys write_json $proof_dir/steps.json
yosys write_rtlil $proof_dir/steps.il
