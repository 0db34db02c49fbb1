#!/bin/bash
# the spare check passes the small good case and fails each bad one for its own fault
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/spares
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

report() {
  local label=$1 ok=$2 output=$3
  if [[ $ok == yes ]]; then
    echo "ok: $label"
    passed=$((passed + 1))
  else
    echo "FAILED: $label"
    echo "$output"
    failed=$((failed + 1))
  fi
}

# run_case label pass|fail pattern def [reference [more options]], with the
# cases' settings or those named by $settings, and exactly $faults faults if set
run_case() {
  local label=$1 expect=$2 pattern=$3 def=$4 reference=${5:-}
  shift $(($# < 5 ? $# : 5))
  local command=(python3 scripts/check_spares.py --def "$cases/$def.def" --settings "$cases/${settings:-settings}.tcl")
  [[ -n $reference ]] && command+=(--reference "$cases/$reference.def")
  command+=("$@")
  local output status ok=no
  output=$("${command[@]}" 2>&1)
  status=$?
  if [[ $expect == pass && $status -eq 0 && $output == *"$pattern"* ]] || [[ $expect == fail && $status -eq 1 && $output == *"$pattern"* ]]; then
    ok=yes
  fi
  if [[ -n ${faults:-} && $(grep -c '^FAIL' <<< "$output") -ne $faults ]]; then
    ok=no
  fi
  report "$label (exit $status)" $ok "$output"
}

run_case "good case passes" pass "24 spare cells against 13 other logic cells (184.62%), 2 spare flops against 4" good
run_case "good case passes against itself" pass "" good good
run_case "missing kind fails" fail "cluster 01 lacks its mux2" missing_kind
run_case "wrong master fails" fail "spare_00_nand2 is sg13g2_nand2_2, not sg13g2_nand2_1" wrong_master
run_case "unplaced spare fails" fail "spare_00_inv is not placed" unplaced
run_case "open input fails" fail "spare_00_nor2 input B must be tied within cluster 00 but is on no net" input_open
run_case "input tied in another cluster fails" fail \
  "spare_01_inv input A must be tied within cluster 01 but is tied by spare_00_tielo2" input_other_cluster
run_case "tie over its fanout fails" fail "spare_00_tielo0 drives 9 pins, over the limit of 8" tie_fanout
run_case "connected output fails" fail "spare_01_nand2 output Y must be open but drives u_core._300_ A" \
  output_connected
run_case "flop data on tie-high fails" fail "spare_00_flop D must be on a sg13g2_tielo of cluster 00" flop_data
run_case "flop reset on tie-low fails" fail "spare_01_flop RESET_B must be on a sg13g2_tiehi of cluster 01" \
  flop_reset
run_case "tied flop clock fails" fail "spare_01_flop CLK must be on a clock net but is tied by spare_01_tielo2" \
  flop_clock
run_case "flop enable off the scan_en tree fails" fail \
  "spare_00_flop SCE must be on the scan_en tree but is driven by u_core._300_ Y" flop_scan_enable
run_case "inverted flop enable fails" fail "spare_01_flop SCE reaches the scan_en tree inverted" \
  flop_scan_enable_inverted
run_case "register beyond reach fails" fail "register u_core.far_q[0]\$_DFF_PP0_ lies 269.3 um from cluster 01" \
  register_far
run_case "missing revision cell fails" fail "3 revision cells match *u_revision*, not 4" revision_missing
run_case "far revision cell fails" fail "revision cell u_core.u_jtag_tap.u_revision.u_bit[31] lies 136.2 um" \
  revision_far
run_case "layout without spares fails" fail "no spare cells named spare_<cluster>_<kind>" no_spares
run_case "sized spare fails against the reference" fail "spare_00_buf8 is sg13g2_buf_16, but sg13g2_buf_8 in" \
  sized good
run_case "moved spare fails against the reference" fail "spare_01_xnor2 moved from ( 361.920 98.280 ) N in" \
  moved good
run_case "removed spare fails against the reference" fail "spare_01_mux2 was removed since" missing_kind good
run_case "new spare fails against the reference" fail "spare_01_mux2 is not in" good missing_kind
run_case "tie that changed its loads fails against the reference" fail \
  "spare_00_tielo0 no longer drives spare_00_inv A as in" tie_moved good

# spare flops of spi_sck, a scan clock, and of jtag_tck, two of each
settings=settings_clock_flops run_case "clock flops pass" pass \
  "spare flops of jtag_tck: 2 in cluster 01, nearest the 2 registers of u_jtag_tap.*" clock_flops
settings=settings_clock_flops run_case "clock flops pass in the SPI clock's cluster" pass \
  "spare flops of spi_sck: 2 in cluster 00, nearest the 2 registers of u_spi_slave.*" clock_flops
settings=settings_clock_flops faults=1 run_case "spi_sck flop on clk fails" fail \
  "spare_00_spi_sck_flop1 CLK must be on the spi_sck tree but is driven by clkbuf_0 X" clock_flop_off_clock
settings=settings_clock_flops faults=1 run_case "jtag_tck flop with its enable on scan_en fails" fail \
  "spare_01_jtag_tck_flop0 SCE must be on a sg13g2_tielo of cluster 01 but is driven by rebuffer_1 Y" \
  clock_flop_scan_enable
settings=settings_clock_flops faults=1 run_case "spi_sck flop with its enable tied fails" fail \
  "spare_00_spi_sck_flop0 SCE must be on the scan_en tree but is driven by spare_00_tielo2 L_LO" clock_flop_unscanned
settings=settings_clock_flops faults=1 run_case "missing jtag_tck flop fails" fail "1 spare flops of jtag_tck, not 2" \
  clock_flop_missing
settings=settings_clock_flops faults=1 run_case "jtag_tck flop in the wrong cluster fails" fail \
  "spare_00_jtag_tck_flop1 is in cluster 00, but cluster 01 lies nearest the registers of u_jtag_tap.*" \
  clock_flop_cluster
settings=settings_clock_flops run_case "layout without clock flops fails settings that ask for them" fail \
  "0 spare flops of spi_sck, not 2" good
run_case "clock flops fail settings without them" fail "spare_01_jtag_tck_flop1 is of no spare kind" clock_flops

# a metal change: the spares it used and the version it set
run_case "change passes with its used spares and version 2" pass "version field: 2 (bits 31 to 28: 0010)" \
  change good --used $cases/change_used.txt --revision 2
run_case "change fails without its version" fail \
  "u_bit_28 drives version bit 29, not bit 28 as in $cases/good.def, and no revision was given" \
  change good --used $cases/change_used.txt
run_case "revision 2 rewiring passes with version 2" pass "version field: 2" revision_2 good --revision 2
run_case "revision 2 rewiring fails without a version" fail "u_bit_29 drives version bit 28, not bit 29" \
  revision_2 good
run_case "release wiring passes with version 1" pass "version field: 1 (bits 31 to 28: 0001)" good good --revision 1
run_case "release wiring fails version 2" fail \
  "version bit 29 reads 0 from u_core.u_jtag_tap.u_revision.u_bit_29 (sg13g2_tielo), but revision 2 needs 1" \
  good good --revision 2
run_case "used spare on another net than listed fails" fail \
  "spare_01_mux2 S is on net u_core.eco[0], but $cases/used_wrong_net.txt line 5 gives _300_" \
  change good --used $cases/used_wrong_net.txt --revision 2
run_case "used spare of another kind than listed fails" fail "spare_00_nand2 is a nand2, not a nor2" \
  change good --used $cases/used_wrong_kind.txt --revision 2
run_case "listed spare left unchanged fails" fail \
  "spare_01_buf8 is listed in $cases/used_unchanged.txt, but is connected as in $cases/good.def" \
  change good --used $cases/used_unchanged.txt --revision 2
run_case "unlisted spare that changed fails" fail \
  "spare_00_flop is not listed in $cases/change_unlisted_used.txt, but its Q changed since" \
  change_unlisted good --used $cases/change_unlisted_used.txt --revision 2
run_case "used flop on another clock fails" fail \
  "spare_01_flop CLK must stay as in $cases/good.def, where it is driven by clkbuf_0 X, but is driven by u_pad_clk p2c" \
  change_flop_clock good --used $cases/change_flop_clock_used.txt --revision 2
run_case "used flop on another scan enable fails" fail \
  "spare_01_flop SCE must stay as in $cases/good.def, where it is driven by rebuffer_1 Y, but is driven by hold1 X" \
  change_flop_scan_enable good --used $cases/change_flop_scan_enable_used.txt --revision 2
run_case "used flop out of its chain fails" fail \
  "spare_01_flop Q no longer drives u_core.data_q[2]\$_DFF_PP0_ SCD as in" \
  change_flop_chain good --used $cases/change_flop_chain_used.txt --revision 2

# the hand-off list: a line for each spare, tie and revision cell after its comment line
output=$(python3 scripts/check_spares.py --def $cases/good.def --settings $cases/settings.tcl \
  --reference $cases/good.def --list "$work/spares.txt" 2>&1)
ok=no
if [[ -f $work/spares.txt ]] && head -1 "$work/spares.txt" | grep -q "^# generated by scripts/check_spares.py from $cases/good.def" \
  && [[ $(grep -vc '^#' "$work/spares.txt") -eq 36 ]] \
  && grep -qx "spare_01_tielo2 tielo sg13g2_tielo 01 334.080 102.060 FS" "$work/spares.txt" \
  && grep -qx 'u_core.u_jtag_tap.u_revision.u_bit\[30\] revision sg13g2_tielo bit30 253.920 170.100 N' "$work/spares.txt"; then
  ok=yes
fi
report "spare list of the good case" $ok "$output$(cat "$work/spares.txt" 2>/dev/null)"

python3 scripts/check_spares.py --def $cases/moved.def --settings $cases/settings.tcl --reference $cases/good.def \
  --list "$work/spares.txt" > /dev/null 2>&1
ok=no
[[ ! -e $work/spares.txt ]] && ok=yes
report "a failing layout leaves no spare list" $ok ""

# the change's list marks its used spares and names the used-spare file
output=$(python3 scripts/check_spares.py --def $cases/change.def --settings $cases/settings.tcl \
  --reference $cases/good.def --used $cases/change_used.txt --revision 2 --list "$work/change.txt" 2>&1)
ok=no
if [[ -f $work/change.txt ]] \
  && head -1 "$work/change.txt" | grep -q "from $cases/change.def with the used spares of $cases/change_used.txt for version field 2:" \
  && [[ $(grep -v '^#' "$work/change.txt" | grep -c ' used ') -eq 3 ]] \
  && grep -qx 'spare_00_nand2 nand2 sg13g2_nand2_1 00 118.560 98.280 N used A=_300_ B=spare_00_tiehi_net Y=u_core.eco\[0\]' \
    "$work/change.txt" \
  && grep -qx 'u_core.u_jtag_tap.u_revision.u_bit_28 revision sg13g2_tiehi bit29 250.080 170.100 N' "$work/change.txt"; then
  ok=yes
fi
report "spare list of the change" $ok "$output$(cat "$work/change.txt" 2>/dev/null)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
