#!/usr/bin/env bash
# usage: proofs/reset_release.sh SOURCE_DIR OUT_DIR
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_DIR OUT_DIR" >&2
  exit 2
fi

for file in spi_slave.sv jtag_tap.sv sync_2ff.sv revision_bits.sv; do
  if [ ! -f "$1/$file" ]; then
    echo "reset release proof: $1/$file is missing" >&2
    exit 1
  fi
done

export PROOF_SOURCES
PROOF_SOURCES=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
cd "$(dirname "$0")/.."

# each job proves its checks and then reaches a falling edge inside the
# window, so that a window that can never open is not taken for a pass
status=0
for job in spi_release tap_release; do
  sby -f -j 2 --prefix "$out/$job" "proofs/$job.sby" > "$out/$job.log" 2>&1
  result=$?
  grep -E 'Assert failed|Unreached cover|reached cover|DONE' "$out/$job.log"
  if [ $result -ne 0 ]; then
    echo "reset release proof: $job failed (exit $result), see $out/$job.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "reset release proof: PASS"
fi
exit $status
