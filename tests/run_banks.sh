#!/usr/bin/env bash
# Slice bank-count test at 6, 7 and 8 banks
set -u
cd "$(dirname "$0")/.."

build="${BANKS_BUILD:-build/test-banks}"
jobs="${BANKS_JOBS:-4}"
mkdir -p "${build}"
failed=0

# Model the clock gate cell here, because the kit's model relies on timing checks that Verilator ignores
cat > "${build}/icg_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

for banks in 6 7 8; do
  out="${build}/banks${banks}"
  echo "== BANKS=${banks}: build in ${out}"
  if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${jobs}" \
      --top-module slice_banks_tb -GBANKS=${banks} --Mdir "${out}" -o slice_banks_tb \
      rtl/tcc_pkg.sv rtl/tcc_clock_gate.sv rtl/tcc_bank_ram.sv rtl/tcc_slice.sv rtl/tcc_slice_bank.sv \
      rtl/tcc_slice_intake.sv tb/models/fakeregfile_128x64.v "${build}/icg_cell.sv" tests/slice_banks_tb.sv \
      > "${out}.build.log" 2>&1; then
    echo "FAIL BANKS=${banks}: build failed, see ${out}.build.log"
    grep -E '%Error' "${out}.build.log" | head -10
    failed=1
    continue
  fi

  echo "== BANKS=${banks}: run $*"
  "${out}/slice_banks_tb" "$@" | tee "${out}.log" | grep -v '^- '
  if grep -q "^BANKS=${banks} PASS" "${out}.log"; then
    echo "PASS BANKS=${banks}"
  else
    echo "FAIL BANKS=${banks}"
    failed=1
  fi
done

[ "${failed}" -eq 0 ]
