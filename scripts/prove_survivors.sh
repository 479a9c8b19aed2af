#!/usr/bin/env bash
# Sequential equivalence of the RTL against mutants of the mutation check,
# each in a miter of two copies of its scope. Without arguments it proves the
# two survivors; a case name runs that case alone.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/survivors
rtl=rtl
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(fetch_valid_reset_one out_token_reset_one)

# scope of each case, given by the units and instances that are removed from it
removed_for() {
    case $1 in
        read_first_*) echo "chest_capture chest_regs" ;;
        clear_bits_*) echo "chest_capture chest_cancel chest_fft chest_taps chest_readout" ;;
        fetch_valid_*) echo "chest_capture chest_fft chest_taps chest_readout chest_regs" ;;
        out_token_*) echo "chest_capture chest_cancel chest_taps chest_readout chest_regs chest_sequencer" \
            u_fft.u_stage{1,2,5,6,7,8,9} u_fft.u_twiddle{4,6,8} u_fft.u_stage{1,2,3}_port u_fft.u_stage{4,5,6,7,8}_delay ;;
        *) return 1 ;;
    esac
}

# internal signals of both copies that the harness checks beside the outputs
observed_for() {
    case $1 in
        out_token_reset_one) echo "w:*.u_fft.u_stage3.block_* w:*.u_fft.u_stage3.active w:*.u_fft.u_stage3.combine w:*.u_fft.u_stage3.out_token" ;;
    esac
}

prepare() {
    local rtl_dir=$1 name=$2 work=$3
    local blackboxes=""
    local sources="$rtl_dir/*.v tb/models/ICGx1_ASAP7_75t_L.v tb/cells/*.v formal/memory_stubs.v formal/chest_formal.v"
    local hierarchy="" instances="" unit
    for unit in $removed; do
        case $unit in
            *.*)
                hierarchy=--keep-hierarchy
                instances="$instances chest_*\$chest_formal.u_chest.$unit" ;;
            *)
                blackboxes="$blackboxes --blackboxed-module $unit" ;;
        esac
    done

    # Removed units and the memories leave their ports to the miter, so their
    # outputs become inputs shared by both copies and their inputs, clocks
    # aside, are compared. An instance of a shared module is removed alone by
    # keeping the hierarchy through elaboration, where each instance has its
    # own module. A module removed by name keeps the port widths of one
    # instance, so a port resized to fit another instance fails the case.
    # Out-of-range part selects give x, which both copies take as 0. Flops
    # lose their enables so that a held value is read back through the
    # power-on multiplexer.
    yosys -q -l "$work/$name.log" -p "
        read_slang --no-proc -G FFT_WIDTH=11 $hierarchy --top chest_formal $blackboxes $sources
        hierarchy -top chest_formal
        ${instances:+blackbox $instances}
        proc -norom
        flatten
        opt_clean
        formalff -declockgate
        chformal -remove
        expose -evert t:chest_* t:fakeram_* t:fakeregfile_*
        delete -output o:*.clk o:*.aclk o:*.rclk o:*.wclk
        techmap t:\$shiftx t:\$bmux
        opt_expr -mux_undef
        opt_clean
        setundef -zero
        dffunmap
        opt_clean
        hierarchy -top chest_formal
        rename chest_formal $name
        write_rtlil $work/$name.il
    " > /dev/null || return 1
    ! grep -q "Resizing cell port" "$work/$name.log"
}

status=0
for name in "${cases[@]}"; do
    start=$SECONDS
    work=$out/$name
    patch_file=tests/cases/survivors/$name.patch
    observed=$(observed_for "$name")
    if ! removed=$(removed_for "$name") || [ ! -f "$patch_file" ] || [ ! -d "$rtl" ]; then
        echo "survivor $name FAIL no case, patch or RTL"
        status=1
        continue
    fi

    rm -rf "$work"
    mkdir -p "$work/mutant"
    cp -r "$rtl" "$work/mutant/rtl"
    if ! patch --quiet -p1 -d "$work/mutant" < "$patch_file"; then
        echo "survivor $name FAIL patch does not apply"
        status=1
        continue
    fi

    if ! prepare "$rtl" gold "$work" || ! prepare "$work/mutant/rtl" gate "$work" \
        || ! python3 formal/share_power_on.py "$work/gold.il" "$work/gate.il" > "$work/power_on.log" 2>&1 \
        || ! yosys -q -l "$work/miter.log" -p "
            read_rtlil $work/gold.il
            read_rtlil $work/gate.il
            miter -equiv -flatten gold gate miter
            hierarchy -top miter
            ${observed:+expose $observed}
            write_rtlil $work/miter.il
        " > /dev/null; then
        echo "survivor $name FAIL model not built, see $work"
        tail -n 3 "$work"/*.log | sed 's/^/    /'
        status=1
        continue
    fi

    sby -f -d "$work/sby" "formal/survivors.sby" "$name" > "$work/sby.log" 2>&1
    result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/sby.log" | tail -1)
    seconds=$((SECONDS - start))
    flops=$(grep -o "[0-9]* flops in both copies" "$work/power_on.log")
    case $result in
        PASS)
            echo "survivor $name PASS equivalent at every cycle, unbounded (abc scorr and pdr), $flops, ${seconds} s" ;;
        FAIL)
            trace=$(sed -n "s/.*counterexample trace: //p" "$work/sby.log" | head -1)
            echo "survivor $name FAIL counterexample in ${trace:-no trace file}, ${seconds} s"
            grep -m1 "failed assertion" "$work/sby.log" | sed 's/^.*summary: */    /'
            status=1 ;;
        *)
            echo "survivor $name FAIL undecided, sby ${result:-gave no result}, ${seconds} s"
            status=1 ;;
    esac
done

exit $status
