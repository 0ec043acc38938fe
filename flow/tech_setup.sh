#!/usr/bin/env bash
# Macro kit set-up
set -euo pipefail

kit=${1:-build/kit}
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
lef_dir=$platform/lef
lib_dir=$platform/lib/NLDM

# The memory release withdraws these shapes. They stay in the installed
# platform, so they are removed here and never reach the flow.
withdrawn="fakeram7_256x256 fakeram_256x128"
required="fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46"

if [[ ! -d $lef_dir || ! -d $lib_dir ]]; then
  echo "tech_setup: FAIL: no platform views under $platform" >&2
  exit 1
fi

# Collect macros with both views
macros=()
for lef in "$lef_dir"/fakeram*.lef "$lef_dir"/fakeregfile*.lef; do
  [[ -f $lef ]] || continue
  name=$(basename "$lef" .lef)
  if [[ " $withdrawn " == *" $name "* ]]; then
    echo "tech_setup: remove $name (withdrawn by the memory release)"
    continue
  fi
  if [[ ! -f $lib_dir/$name.lib ]]; then
    echo "tech_setup: skip $name (no Liberty view)"
    continue
  fi
  macros+=("$name")
done

# Check the design's own shapes
for name in $required; do
  if [[ " ${macros[*]} " != *" $name "* ]]; then
    echo "tech_setup: FAIL: $name is missing from the platform" >&2
    exit 1
  fi
done

mkdir -p "$kit"

# Write the make fragment
{
  echo "KIT_MACROS := ${macros[*]}"
  echo "KIT_MACRO_LEFS := $(printf "$lef_dir/%s.lef " "${macros[@]}")"
  echo "KIT_MACRO_LIBS := $(printf "$lib_dir/%s.lib " "${macros[@]}")"
  echo "KIT_WITHDRAWN := $withdrawn"
} > "$kit/macros.mk"

# Write the Tcl lists
{
  echo "set kit_macros {${macros[*]}}"
  echo "set kit_macro_lefs {$(printf "$lef_dir/%s.lef " "${macros[@]}")}"
  echo "set kit_macro_libs {$(printf "$lib_dir/%s.lib " "${macros[@]}")}"
  echo "set kit_withdrawn {$withdrawn}"
} > "$kit/macros.tcl"

echo "tech_setup: ${#macros[@]} macros written to $kit: ${macros[*]}"
