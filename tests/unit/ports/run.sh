#!/bin/sh
# Unit tests of the decoder port, retire unit and APB registers
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/ports"
out="$root/build/ports/unit"
mkdir -p "$out"
failed=0

# The APB bench needs the synchronizer wrapper with its body.
sync="$root/rtl/sync_2ff.v"
if ! grep -q endmodule "$sync"; then
    echo "FAIL: rtl/sync_2ff.v has no module body"
    failed=1
fi

# Compile and run one bench; the last line it prints must be PASS.
run() {
    name=$1
    shift
    plusargs=$1
    shift
    label="$name${plusargs:+ $plusargs}"
    echo "running $label"
    if ! command -v iverilog >/dev/null 2>&1 || ! command -v vvp >/dev/null 2>&1; then
        echo "FAIL $label: iverilog or vvp not found"
        failed=1
        return
    fi
    if ! iverilog -g2005 -Wall -Wno-timescale -o "$out/$name.vvp" -s "$name" "$@" "$here/$name.v" >"$out/$name.compile.log" 2>&1; then
        cat "$out/$name.compile.log"
        echo "FAIL $label: compile"
        failed=1
        return
    fi
    log="$out/$name$(echo "$plusargs" | tr ' +=' '___').log"
    timeout 120 vvp -n "$out/$name.vvp" $plusargs >"$log" 2>&1
    status=$?
    cat "$log"
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "PASS" ]; then
        echo "FAIL $label"
        failed=1
    else
        echo "PASS $label"
    fi
}

run tb_decoder_port "" "$root/rtl/decoder_port.v" "$root/rtl/decoder_stream.v" "$root/rtl/decoder_return.v"
run tb_retire "" "$root/rtl/retire.v"
run tb_apb_regs "+pclk_ps=10000 +clk_ps=1176" "$sync" "$root/rtl/apb_regs.v" "$root/rtl/apb_completer.v" "$root/rtl/apb_register_file.v"
run tb_apb_regs "+pclk_ps=7300 +clk_ps=13100" "$sync" "$root/rtl/apb_regs.v" "$root/rtl/apb_completer.v" "$root/rtl/apb_register_file.v"

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
