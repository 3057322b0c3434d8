#!/bin/sh
set -eu
work=$(realpath "$WORK_DIR")
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

# cell views, slow corner, macros as boxes at their pins
libraries=$(FLOW_HOME="$FLOW_HOME" tclsh <<TCL
source $FLOW_DIR/common/platform.tcl
puts [join [concat [corner_libraries slow] \$macro_libraries] { }]
TCL
)
lib_flags=""
lib_list=""
for lib in $libraries; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# scan outputs leave the reference, and become plain wires in a copy of the netlist
port_flags=""
cp "$CHECKED_NETLIST" "$work/in/netlist.v"
for port in $REMOVED_PORTS; do
  port_flags="$port_flags --remove-port $port"
  sed -i -E -e "/^module /,/\);/s/\<$port\>, *//; /^module /,/\);/s/, *\<$port\>//" \
    -e "s/^( *)output( +\[[0-9]+:[0-9]+\])? +$port;/\1wire\2 $port;/" "$work/in/netlist.v"
done

gatesyn ref --top "$DESIGN" $lib_flags $port_flags --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES
cp -r "$BUILD_DIR/synth/stages" "$work/in/stages"

sed -e "s|DESIGN|$DESIGN|g" -e "s|LIBERTY|[$lib_list]|" -e "s|THREADS|$THREADS|" \
  -e "s|BUDGET|${EQUIVALENCE_BUDGET:-1800}|" "$here/equivalence.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
