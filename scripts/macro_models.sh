#!/bin/bash
# Four-state models of the macros and the clock gate for RTL simulation, written into the folder given
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: macro_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out"

# The kit's SRAM models OR the write data into the old word. The copies write plainly, and their read data is X in
# every cycle that is not a read, so logic that trusts stale read data shows up as X. Their timing placeholders are
# dropped, since Icarus rejects the edge paths.
for name in fakeram_256x128 fakeram_256x64 fakeram7_2048x39; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e 's/rd_out <= mem\[addr_in\];/rd_out <= we_in ? {BITS{1'"'"'bx}} : mem[addr_in];/' \
      -e '/^ *specify/,/endspecify/d' "$kit/$name.v" > "$out/$name.v" || exit 1
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$name.v" && grep -q "we_in ? {BITS" "$out/$name.v" || {
    echo "the model $name.v did not take the four-state edits"
    exit 1
  }
done
sed -e 's/^\(\s*\)rdata_out <= mem\[raddr_in\];/\1rdata_out <= mem[raddr_in];\n\1else\n\1  rdata_out <= 64'"'"'bx;/' \
  tb/fakeregfile_128x64.v > "$out/fakeregfile_128x64.v"
grep -q "64'bx" "$out/fakeregfile_128x64.v" || {
  echo "the regfile model did not take the four-state edit"
  exit 1
}

# Clock gate cell: a latch open while the clock is low, then an AND
cat > "$out/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
