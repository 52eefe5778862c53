#!/bin/sh
# Builds and runs the top-level unit tests in Verilator: run.sh [BUILD_DIR] [TEST..]
# A test is a testbench top, or TOP:NAME for the test NAME of that top (run with +test=NAME).
# JOBS sets the build jobs (8).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/top_rtl}
[ $# -gt 0 ] && shift
tests=${*:-"async_fifo_tb reset_tree_tb apb_registers_tb tile_tb tile_ports_tb:apb_reset tile_ports_tb:lock_loss tile_ports_tb:empty_frame tile_ports_tb:drain_rate"}

rtl="$root/rtl/tersoff_pkg.sv"
for m in tersoff_tile position_cache neighbor_lists distributor reduction async_fifo apb_registers \
         clock_reset ring_station frame_control frame_gate atom_port clock_gate clock_mux reset_sync sync_cell \
         sram_256x256 sram_2048x39; do
  rtl="$rtl $root/rtl/$m.sv"
done
models="$(ls $root/models/cells/*.sv) $root/models/fakeram7_256x256.sv
        $root/models/fakeram7_2048x39.sv $root/models/tile_pll_model.sv"

status=0
built=" "
for entry in $tests; do
  t=${entry%%:*}
  name=""
  [ "$t" != "$entry" ] && name=${entry#*:}
  dir=$build/$t
  mkdir -p "$dir"

  # BUILD, once for each top
  case "$built" in
    *" $t "*) ;;
    *" $t:failed "*) echo "FAIL $entry: build (see $dir/build.log)"; status=1; continue ;;
    *)
      extra=""
      case "$t" in
        tile_tb|tile_ports_tb) extra="$root/tests/unit/top/slice_standin.sv" ;;
      esac
      if ! verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module "$t" \
           -I"$root/tests/unit/top" -Mdir "$dir/obj" $rtl $models $extra "$root/tests/unit/top/$t.sv" > "$dir/build.log" 2>&1; then
        echo "FAIL $entry: build (see $dir/build.log)"
        built="$built$t:failed "
        status=1
        continue
      fi
      built="$built$t "
      ;;
  esac

  # RUN
  log="$dir/run.log"
  plusargs=""
  if [ -n "$name" ]; then
    log="$dir/run_$name.log"
    plusargs="+test=$name"
  fi
  (cd "$root" && timeout 600 "$dir/obj/V$t" $plusargs) > "$log" 2>&1
  last=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  case "$last" in
    PASS*) echo "$last" ;;
    *) echo "FAIL $entry: ${last:-no verdict} (see $log)"; status=1 ;;
  esac
done
exit $status
