#!/bin/bash
# usage: ready_register_whatif.sh SIGNOFF_RUN "LEAF_NETS" "BUFFERS" (keep for the present buffer)
set -euo pipefail
run=$1
leaves=$2
buffers=$3
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

for corner in SS FF; do
  session=$run/timing/func/$corner/sta.tcl
  test -f "$session" || { echo "missing $session" >&2; exit 1; }

  # sign-off's own session up to its constraints, with the parasitics read again after them as sign-off does
  sed -n '1,/^::so::constrain$/p' "$session" | sed '/^if {\[catch {$/d' > $work/$corner.tcl
  grep -q '^::so::constrain$' $work/$corner.tcl || { echo "no constraint step in $session" >&2; exit 1; }
  cat >> $work/$corner.tcl <<'TCL'
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
TCL
  cat flow/ready_register_whatif.tcl >> $work/$corner.tcl
  delay=$([ $corner = SS ] && echo max || echo min)
  for leaf in $leaves; do
    for buffer in $buffers; do
      WHATIF_CLOCK_NET=$leaf WHATIF_BUFFER=$([ $buffer = keep ] && echo "" || echo $buffer) WHATIF_DELAY=$delay \
        openroad -no_splash -exit $work/$corner.tcl > $work/report 2>&1 || true

      # clock arrival at the register, its clock to output, the port buffer and the slack
      arrival=$(awk 'NF >= 2 && $NF == "(DFFHQNx1_ASAP7_75t_SL)" && $(NF-1) == "whatif_ready/CLK" {print $2}' $work/report)
      register=$(awk 'NF >= 2 && $(NF-1) == "whatif_ready/QN" {print $1}' $work/report)
      port_buffer=$(awk 'NF >= 2 && $(NF-1) == "output3561/Y" {print $1}' $work/report)
      slack=$(awk 'NF >= 2 && $2 == "slack" {print $1}' $work/report)
      for figure in "$arrival" "$register" "$port_buffer" "$slack"; do
        test -n "$figure" || { echo "no path in the report of $corner $leaf $buffer" >&2; tail -n 5 $work/report >&2; exit 1; }
      done
      echo "$corner $delay $leaf $buffer $arrival $register $port_buffer $slack"
    done
  done
done
