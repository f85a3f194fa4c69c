#!/usr/bin/env bash
# Builds build/platform/asap7_fdeq from the installed ASAP7 platform.
# The copy only narrows what the kit allows: cells, clock cells, routing layers and the Vt order.
# Usage: flow/setup_platform.sh [TARGET_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-$root/build/platform/asap7_fdeq}

for file in config.mk setRC.tcl rcx_patterns.rules lef/asap7_tech_1x_201209.lef \
            lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib; do
    [ -f "$source_dir/$file" ] || { echo "setup_platform: $source_dir/$file missing" >&2; exit 1; }
done

mkdir -p "$(dirname "$target")"
staging=$(mktemp -d "$(dirname "$target")/.asap7_fdeq.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -a "$source_dir/." "$staging/"

# vt order
# RVT comes first, so flops, tie cells and clock buffers are RVT. LVT and SLVT serve the paths.
config=$staging/config.mk
sed -i '1i export ASAP7_USE_VT ?= RVT LVT SLVT' "$config"

# dont-use cells
# The kit's xp drives (0.2 to 0.75) are below x1. DFFHQx4 and DFFASRHQNx1 have no scan twin,
# so every flop maps to DFFHQNx* and can later swap to SDFH*.
grep -q '^export DONT_USE_CELLS *= \*x1p\*_ASAP7\* \*xp\*_ASAP7\*$' "$config" ||
    { echo "setup_platform: unexpected DONT_USE_CELLS in $source_dir/config.mk" >&2; exit 1; }
sed -i '/^export DONT_USE_CELLS *+= SDF\* ICG\*$/a export DONT_USE_CELLS          += DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*' "$config"
grep -q 'DFFHQx4_ASAP7' "$config" ||
    { echo "setup_platform: could not extend DONT_USE_CELLS" >&2; exit 1; }

cat >>"$config" <<'EOF'

# clock cells
# Clock nets carry only the kit's ICG cells and BUF or INV cells of x4 and up, in the first Vt.
export CLOCK_BUF_CELLS = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx4f_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         BUFx5_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx6f_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx10_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx24_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_INV_CELLS = INVx4_ASAP7_75t_$(PRIMARY_VT_TAG) INVx5_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         INVx6_ASAP7_75t_$(PRIMARY_VT_TAG) INVx8_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         INVx11_ASAP7_75t_$(PRIMARY_VT_TAG) INVx13_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         CKINVDCx5p33_ASAP7_75t_$(PRIMARY_VT_TAG) CKINVDCx6p67_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         CKINVDCx8_ASAP7_75t_$(PRIMARY_VT_TAG) CKINVDCx9p33_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         CKINVDCx10_ASAP7_75t_$(PRIMARY_VT_TAG) CKINVDCx11_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         CKINVDCx12_ASAP7_75t_$(PRIMARY_VT_TAG) CKINVDCx14_ASAP7_75t_$(PRIMARY_VT_TAG) \
                         CKINVDCx16_ASAP7_75t_$(PRIMARY_VT_TAG) CKINVDCx20_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_CELLS = ICG*_ASAP7_75t_*
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) \
                       BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_BUF_CELL ?= BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)

# routing layers
# M8 and M9 carry power only. A partition narrows this to M6 in its own config.
ifneq ($(filter M8 M9 Pad,$(MAX_ROUTING_LAYER) $(MIN_ROUTING_LAYER)),)
  $(error MAX_ROUTING_LAYER $(MAX_ROUTING_LAYER) reaches the power-only layers M8 and M9)
endif
EOF

grep -q '^export MAX_ROUTING_LAYER *?= *M7$' "$config" ||
    { echo "setup_platform: the kit no longer routes to M7 by default" >&2; exit 1; }

# layer rc
# The project's own per-layer values replace the kit's fitted ones for placement and global routing.
cp "$root/flow/asap7_rc.tcl" "$staging/setRC.tcl"

rm -rf "$target"
mv "$staging" "$target"
trap - EXIT
echo "setup_platform: $target"
