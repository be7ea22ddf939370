#!/bin/sh
set -u

OUT=build/check_faults
FLOW=build/flow/arlb
NETLIST=build/checks/netlist/6_final.v
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
failed=0

rm -rf "$OUT"
mkdir -p "$OUT" || exit 1

report() {
  printf '%-28s %s\n' "$1" "$2"
}

# A copy counts only when its edit ran and changed something.
planted() {
  status=$1 name=$2 source=$3 copy=$4
  if [ "$status" -eq 0 ] && [ -s "$copy" ] && ! cmp -s "$source" "$copy"; then
    return 0
  fi
  report "$name" "FAIL, no bad copy of $source"
  failed=1
  return 1
}

# The check must exit non-zero and print its failing line.
expect() {
  name=$1 line=$2
  shift 2
  log=$OUT/$name.log
  "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    report "$name" "MISS, the check passed (see $log)"
    failed=1
  elif grep -q -e "$line" "$log"; then
    report "$name" PASS
  else
    report "$name" "FAIL, exit $status without the expected line (see $log)"
    failed=1
  fi
}

# Points GDS instances of the top cell at another cell, made from the placed one where it is missing.
edit_gds() {
  "$PYTHON_EXE" - "$@" <<'EOF'
import re
import sys
import klayout.db as db

mode, source, copy = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
logic = re.compile(r"^(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_R$")
regular = [inst for inst in top.each_inst() if logic.match(inst.cell.name)]
total = sum(1 for inst in top.each_inst() if re.match(r"^(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_(R|L)$", inst.cell.name))
if mode == "slvt":
    chosen, suffix = regular[:1], "SL"
else:
    chosen, suffix = regular[:len(regular) - int(0.295 * total)], "L"
if not chosen:
    sys.exit("no regular logic cell placed in " + source)
for inst in chosen:
    name = inst.cell.name[:-1] + suffix
    target = layout.cell(name)
    if target is None:
        target = layout.create_cell(name)
        target.copy_tree(inst.cell)
    inst.cell_index = target.cell_index()
layout.write(copy)
EOF
}

# FLOORPLAN AND SCAN CHAINS
copy=$OUT/turned_3_place.def
sed '0,/fakeram_256x64 + FIXED ( [0-9]* [0-9]* ) FN ;/s/) FN ;/) N ;/' $FLOW/3_place.def > "$copy"
planted $? floorplan_macro_turned $FLOW/3_place.def "$copy" &&
  expect floorplan_macro_turned "FAIL lane [01] banks face in pairs" \
    python3 flow/check_floorplan.py $FLOW/2_floorplan.def "$copy"

copy=$OUT/moved_3_place.def
awk '!done && $3 == "fakeregfile_128x64" && $5 == "FIXED" { $7 += 2000; done = 1 } { print }' \
  $FLOW/3_place.def > "$copy"
planted $? floorplan_macro_moved $FLOW/3_place.def "$copy" &&
  expect floorplan_macro_moved "FAIL macros where the floorplan put them: moved" \
    python3 flow/check_floorplan.py $FLOW/2_floorplan.def "$copy"

# desc_valid[0] belongs on the west edge.
copy=$OUT/pin_east_3_place.def
awk '$1 == "DIEAREA" { east = $7 }
     $2 == "desc_valid[0]" && $3 == "+" { pin = 1 }
     pin && ($2 == "FIXED" || $2 == "PLACED") { $4 = east - 120; pin = 0 }
     { print }' $FLOW/3_place.def > "$copy"
planted $? floorplan_pin_wrong_edge $FLOW/3_place.def "$copy" &&
  expect floorplan_pin_wrong_edge "FAIL pins on the sides of the pin order: desc_valid\[0\]" \
    python3 flow/check_floorplan.py $FLOW/2_floorplan.def "$copy"

# The first scan flop input in the nets section loses its connection.
copy=$OUT/chain_cut_3_place.def
sed '0,/ SI ) /s/( [^ ]* SI ) //' $FLOW/3_place.def > "$copy"
planted $? floorplan_chain_cut $FLOW/3_place.def "$copy" &&
  expect floorplan_chain_cut "FAIL chain [0-9]* runs from scan_in to scan_out" \
    python3 flow/check_floorplan.py $FLOW/2_floorplan.def "$copy"

# One spare cluster is taken out of the placed design.
copy=$OUT/cluster_missing_3_place.def
awk '/^COMPONENTS / { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && !cluster && match($2, /^spare_[a-z]+[0-9]*_/) { cluster = substr($2, 1, RLENGTH) }
     inside && cluster && index($2, cluster) == 1 { next }
     { print }' $FLOW/3_place.def > "$copy"
planted $? floorplan_spare_cluster $FLOW/3_place.def "$copy" &&
  expect floorplan_spare_cluster "FAIL 35 spare clusters, 36 expected" \
    python3 flow/check_floorplan.py $FLOW/2_floorplan.def "$copy"

# ROUTE SUMMARY
pending=$OUT/pending
: > "$pending"

copy=$OUT/violations.summary.rpt
sed 's/^router_violations .*/router_violations 3/' $FLOW/reports/5_route.summary.rpt > "$copy"
planted $? route_violations $FLOW/reports/5_route.summary.rpt "$copy" &&
  expect route_violations "router_violations 3, router violations not listed" \
    python3 flow/check_route.py "$copy" "$pending"

copy=$OUT/setup.summary.rpt
sed 's/^setup_wns_ps .*/setup_wns_ps -12.5/' $FLOW/reports/5_route.summary.rpt > "$copy"
planted $? route_setup_slack $FLOW/reports/5_route.summary.rpt "$copy" &&
  expect route_setup_slack "setup_wns_ps -12.5, negative setup slack not listed" \
    python3 flow/check_route.py "$copy" "$pending"

copy=$OUT/unreadable.summary.rpt
sed '$a router violations: 3' $FLOW/reports/5_route.summary.rpt > "$copy"
planted $? route_unreadable_line $FLOW/reports/5_route.summary.rpt "$copy" &&
  expect route_unreadable_line "unreadable line in .*: router violations: 3" \
    python3 flow/check_route.py "$copy" "$pending"

# SCAN SHIFT
copy=$OUT/si_tied.v
sed "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $NETLIST > "$copy"
planted $? scan_si_tied_low $NETLIST "$copy" &&
  expect scan_si_tied_low "FAIL chain [0-9]* is tied to 1'b0" scripts/scan_shift "$copy"

# One flop takes its clock through an inverter, so its chain loses a stage that only the simulation sees.
copy=$OUT/check_faults_falling_edge.v
awk '/^ *wire / && !declared { print " wire fault_clock_n;"; declared = 1 }
     /^ *SDFH/ && ++flops == 400 && match($0, /\.CLK\([^)]*\)/) {
       clock = substr($0, RSTART + 5, RLENGTH - 6)
       $0 = substr($0, 1, RSTART - 1) ".CLK(fault_clock_n)" substr($0, RSTART + RLENGTH)
     }
     /^endmodule/ { print " INVx1_ASAP7_75t_R fault_clock_inverter (.A(" clock "), .Y(fault_clock_n));" }
     { print }' $NETLIST > "$copy"
planted $? scan_falling_edge $NETLIST "$copy" &&
  expect scan_falling_edge "scan_shift: FAIL chain [0-9]*: [0-9]* of 64 bits wrong" scripts/scan_shift "$copy"

# Three more flops in one core chain, as an ECO that put its new flops into one chain would leave it.
copy=$OUT/check_faults_unbalanced.v
awk '/^ *wire / && !declared { print " wire fault_scan_1;"; print " wire fault_scan_2;"; print " wire fault_scan_3;"; declared = 1 }
     /^ *SDFH.*u_pair_queue\.slot_desc/ && !found { found = 1; inside = 1 }
     inside && match($0, /\.CLK\([^)]*\)/) { clock = substr($0, RSTART + 5, RLENGTH - 6) }
     inside && match($0, /\.SE\([^)]*\)/) { enable = substr($0, RSTART + 4, RLENGTH - 5) }
     inside && match($0, /\.SI\([^)]*\)/) {
       shift_in = substr($0, RSTART + 4, RLENGTH - 5)
       $0 = substr($0, 1, RSTART - 1) ".SI(fault_scan_3)" substr($0, RSTART + RLENGTH)
     }
     inside && /\);$/ { inside = 0 }
     /^endmodule/ {
       previous = shift_in
       for (flop = 1; flop <= 3; flop++) {
         printf " SDFHx1_ASAP7_75t_R fault_flop_%d (.CLK(%s), .D(%s), .SE(%s), .SI(%s), .QN(fault_scan_%d));\n", \
           flop, clock, shift_in, enable, previous, flop
         previous = "fault_scan_" flop
       }
     }
     { print }' $NETLIST > "$copy"
planted $? scan_unbalanced $NETLIST "$copy" &&
  expect scan_unbalanced "scan_shift: FAIL core chains hold [0-9]* to [0-9]* flops" scripts/scan_shift "$copy"

# CLOCK TREE
# The limits are fixed in the script, so a copy takes a skew limit below the measured span.
copy=$OUT/clock_report.tcl
sed 's/^set max_skew 60.0$/set max_skew 20.0/' scripts/clock_report.tcl > "$copy"
status=$?
if [ -z "${PNR_RUN:-}" ]; then
  report clock_skew_limit "FAIL, PNR_RUN is not set (run it through make check-faults)"
  failed=1
elif planted $status clock_skew_limit scripts/clock_report.tcl "$copy"; then
  expect clock_skew_limit "clock_report: FAIL clk_core flops skew .* over 20 ps" \
    env LAYOUT=$FLOW/6_final.odb REPORT=$OUT/clock_report.txt $PNR_RUN "$copy"
fi

# The clk_core port registers are held to a release 1.1 reference 20 ps early. It is moved early because a
# rebuilt tree tends to come out late, which could cancel a late shift.
reference=$OUT/arrival_reference
awk '$2 == "port_reference(SS,clk_core)" { printf "clk_core %.1f\n", $3 - 20 }' scripts/clock_report.tcl > "$reference"
status=$?
if [ -z "${PNR_RUN:-}" ]; then
  report clock_port_arrival "FAIL, PNR_RUN is not set (run it through make check-faults)"
  failed=1
elif planted $status clock_port_arrival scripts/clock_report.tcl "$reference"; then
  expect clock_port_arrival "clock_report: FAIL clk_core port registers mean .* from .* of release 1.1, over 10 ps" \
    env ARRIVAL_REFERENCE="$(cat "$reference")" LAYOUT=$FLOW/6_final.odb REPORT=$OUT/clock_port_arrival.txt \
    $PNR_RUN scripts/clock_report.tcl
fi

# THRESHOLD VOLTAGES
copy=$OUT/slvt_6_final.def
sed '0,/ \(BUF\|INV\)[A-Za-z0-9]*_ASAP7_75t_[RL] /s/\( \(BUF\|INV\)[A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /' \
  $FLOW/6_final.def > "$copy"
planted $? vt_slvt_cell $FLOW/6_final.def "$copy" &&
  expect vt_slvt_cell "vt_mix: FAIL 1 SLVT cells" scripts/vt_mix "$copy"

# Regular cells of the function become low threshold ones until 29.5% of them are left regular.
copy=$OUT/low_rvt_6_final.def
awk 'FNR == 1 { pass++ }
     /^COMPONENTS / { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && $3 ~ /_ASAP7_75t_[RL]$/ && $3 !~ /^(FILLER|TAPCELL|DECAP)/ && $2 !~ /^spare_/ {
       if (pass == 1) { total++; if ($3 ~ /_R$/) regular++ }
       else if ($3 ~ /_R$/ && changed < regular - int(0.295 * total)) { sub(/_R$/, "_L", $3); changed++ }
     }
     pass == 2 { print }' $FLOW/6_final.def $FLOW/6_final.def > "$copy"
planted $? vt_rvt_share $FLOW/6_final.def "$copy" &&
  expect vt_rvt_share "vt_mix: FAIL RVT share 29.5% is below 30%" scripts/vt_mix "$copy"

# GDS
copy=$OUT/slvt_6_final.gds
edit_gds slvt $FLOW/6_final.gds "$copy"
planted $? gds_slvt_cell $FLOW/6_final.gds "$copy" &&
  expect gds_slvt_cell "gds_slvt: FAIL 1 SLVT cells" "$PYTHON_EXE" scripts/gds_slvt "$copy"

# RVT share under the floor
copy=$OUT/low_rvt_6_final.gds
edit_gds rvt_share $FLOW/6_final.gds "$copy"
planted $? gds_rvt_share $FLOW/6_final.gds "$copy" &&
  expect gds_rvt_share "gds_slvt: FAIL RVT share" "$PYTHON_EXE" scripts/gds_slvt "$copy"

# POWER MESH
copy=$OUT/no_m9_6_final.def
sed '/^SPECIALNETS/,/^END SPECIALNETS/{/^ *NEW M9 [0-9]* + SHAPE STRIPE/d}' $FLOW/6_final.def > "$copy"
planted $? bump_no_m9_mesh $FLOW/6_final.def "$copy" &&
  expect bump_no_m9_mesh "bump_sources: no M9 straps of VDD" \
    python3 signoff/bump_sources.py "$copy" --pitch 32

# RESET WINDOW
copy=$OUT/reset_window_100ps.tcl
sed 's/^set window 450.0$/set window 100.0/' scripts/reset_window.tcl > "$copy"
status=$?
if [ -z "${PNR_RUN:-}" ]; then
  report reset_window_narrow "FAIL, PNR_RUN is not set (run it through make check-faults)"
  failed=1
elif planted $status reset_window_narrow scripts/reset_window.tcl "$copy"; then
  expect reset_window_narrow "reset_window: FAIL the pushes close .* over 100.0 ps" \
    env LAYOUT=$FLOW/6_final.odb REPORT=$OUT/reset_window.txt $PNR_RUN "$copy"
fi

# PUSH SPLIT
copy=$OUT/push_split_arlb_cdc_fifo.sv
sed 's/^    if (wr_room) begin$/    if (wr_room \&\& wr_push) begin/' rtl/arlb_cdc_fifo.sv > "$copy"
planted $? push_split_word_enable rtl/arlb_cdc_fifo.sv "$copy" &&
  expect push_split_word_enable "push_split: FAIL arlb_link_rx.u_cong_fifo" scripts/push_split "$copy"

exit $failed
