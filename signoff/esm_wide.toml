include = ["signoff/esm_wide.limits.toml", "signoff/esm_block.toml"]
# the RTL of the release with the three patches on a copy, in the turned outline
design = "$design_file"

[vars]
design_file = "build/esm_wide/design.json"

[files]
synth = "build/esm_wide/synth.v"
def = "build/esm_wide/final.def"
gds = "build/esm_wide/final.gds"

# The chip's M8 straps are taken to come in VDD and VSS pairs 2.7 um apart,
# a pair every 21.6 um (twice the pitch of the block's plain M7 grid), with
# the northmost VDD strap 4.32 um below the top of the core, over the row of
# SRAMs. The drop is judged with a source wherever an M8 strap crosses an M7
# strap of its net. make grid-phases judges the other phases of the pitch.
[power]
# feed points of the assumed M8 grid at phase 0, written by scripts/m8_sources.py
sources.VDD = [
  ["M7", 3.944, 9.45], ["M7", 9.344, 9.45], ["M7", 14.744, 9.45], ["M7", 25.544, 9.45], ["M7", 36.344, 9.45], ["M7", 41.744, 9.45], ["M7", 47.144, 9.45], ["M7", 57.944, 9.45], ["M7", 63.344, 9.45], ["M7", 68.744, 9.45], ["M7", 79.544, 9.45], ["M7", 84.944, 9.45], ["M7", 90.344, 9.45], ["M7", 95.744, 9.45], ["M7", 101.144, 9.45], ["M7", 106.544, 9.45], ["M7", 111.944, 9.45], ["M7", 117.344, 9.45], ["M7", 122.744, 9.45], ["M7", 133.544, 9.45], ["M7", 138.944, 9.45], ["M7", 144.344, 9.45], ["M7", 155.144, 9.45], ["M7", 165.944, 9.45], ["M7", 176.744, 9.45], ["M7", 187.544, 9.45], ["M7", 198.344, 9.45], ["M7", 201.044, 9.45], ["M7", 203.744, 9.45], ["M7", 206.444, 9.45], ["M7", 209.144, 9.45], ["M7", 211.844, 9.45], ["M7", 214.544, 9.45],
  ["M7", 3.944, 31.05], ["M7", 9.344, 31.05], ["M7", 14.744, 31.05], ["M7", 25.544, 31.05], ["M7", 36.344, 31.05], ["M7", 41.744, 31.05], ["M7", 47.144, 31.05], ["M7", 57.944, 31.05], ["M7", 63.344, 31.05], ["M7", 68.744, 31.05], ["M7", 79.544, 31.05], ["M7", 84.944, 31.05], ["M7", 90.344, 31.05], ["M7", 95.744, 31.05], ["M7", 101.144, 31.05], ["M7", 106.544, 31.05], ["M7", 111.944, 31.05], ["M7", 117.344, 31.05], ["M7", 122.744, 31.05], ["M7", 133.544, 31.05], ["M7", 138.944, 31.05], ["M7", 144.344, 31.05], ["M7", 155.144, 31.05], ["M7", 165.944, 31.05], ["M7", 176.744, 31.05], ["M7", 187.544, 31.05], ["M7", 198.344, 31.05], ["M7", 201.044, 31.05], ["M7", 203.744, 31.05], ["M7", 206.444, 31.05], ["M7", 209.144, 31.05], ["M7", 211.844, 31.05], ["M7", 214.544, 31.05],
  ["M7", 3.944, 52.65], ["M7", 9.344, 52.65], ["M7", 14.744, 52.65], ["M7", 25.544, 52.65], ["M7", 36.344, 52.65], ["M7", 41.744, 52.65], ["M7", 47.144, 52.65], ["M7", 57.944, 52.65], ["M7", 63.344, 52.65], ["M7", 68.744, 52.65], ["M7", 79.544, 52.65], ["M7", 84.944, 52.65], ["M7", 90.344, 52.65], ["M7", 95.744, 52.65], ["M7", 101.144, 52.65], ["M7", 106.544, 52.65], ["M7", 111.944, 52.65], ["M7", 117.344, 52.65], ["M7", 122.744, 52.65], ["M7", 133.544, 52.65], ["M7", 138.944, 52.65], ["M7", 144.344, 52.65], ["M7", 155.144, 52.65], ["M7", 165.944, 52.65], ["M7", 176.744, 52.65], ["M7", 187.544, 52.65], ["M7", 198.344, 52.65], ["M7", 201.044, 52.65], ["M7", 203.744, 52.65], ["M7", 206.444, 52.65], ["M7", 209.144, 52.65], ["M7", 211.844, 52.65], ["M7", 214.544, 52.65],
  ["M7", 3.944, 74.25], ["M7", 9.344, 74.25], ["M7", 14.744, 74.25], ["M7", 25.544, 74.25], ["M7", 36.344, 74.25], ["M7", 41.744, 74.25], ["M7", 47.144, 74.25], ["M7", 57.944, 74.25], ["M7", 63.344, 74.25], ["M7", 68.744, 74.25], ["M7", 79.544, 74.25], ["M7", 84.944, 74.25], ["M7", 90.344, 74.25], ["M7", 95.744, 74.25], ["M7", 101.144, 74.25], ["M7", 106.544, 74.25], ["M7", 111.944, 74.25], ["M7", 117.344, 74.25], ["M7", 122.744, 74.25], ["M7", 133.544, 74.25], ["M7", 138.944, 74.25], ["M7", 144.344, 74.25], ["M7", 155.144, 74.25], ["M7", 165.944, 74.25], ["M7", 176.744, 74.25], ["M7", 187.544, 74.25], ["M7", 198.344, 74.25], ["M7", 201.044, 74.25], ["M7", 203.744, 74.25], ["M7", 206.444, 74.25], ["M7", 209.144, 74.25], ["M7", 211.844, 74.25], ["M7", 214.544, 74.25],
  ["M7", 3.944, 95.85], ["M7", 9.344, 95.85], ["M7", 14.744, 95.85], ["M7", 25.544, 95.85], ["M7", 36.344, 95.85], ["M7", 41.744, 95.85], ["M7", 47.144, 95.85], ["M7", 57.944, 95.85], ["M7", 63.344, 95.85], ["M7", 68.744, 95.85], ["M7", 79.544, 95.85], ["M7", 84.944, 95.85], ["M7", 90.344, 95.85], ["M7", 95.744, 95.85], ["M7", 101.144, 95.85], ["M7", 106.544, 95.85], ["M7", 111.944, 95.85], ["M7", 117.344, 95.85], ["M7", 122.744, 95.85], ["M7", 133.544, 95.85], ["M7", 138.944, 95.85], ["M7", 144.344, 95.85], ["M7", 155.144, 95.85], ["M7", 165.944, 95.85], ["M7", 176.744, 95.85], ["M7", 187.544, 95.85], ["M7", 198.344, 95.85], ["M7", 201.044, 95.85], ["M7", 203.744, 95.85], ["M7", 206.444, 95.85], ["M7", 209.144, 95.85], ["M7", 211.844, 95.85], ["M7", 214.544, 95.85],
  ["M7", 3.944, 117.45], ["M7", 9.344, 117.45], ["M7", 14.744, 117.45], ["M7", 25.544, 117.45], ["M7", 36.344, 117.45], ["M7", 41.744, 117.45], ["M7", 47.144, 117.45], ["M7", 57.944, 117.45], ["M7", 63.344, 117.45], ["M7", 68.744, 117.45], ["M7", 79.544, 117.45], ["M7", 84.944, 117.45], ["M7", 90.344, 117.45], ["M7", 95.744, 117.45], ["M7", 101.144, 117.45], ["M7", 106.544, 117.45], ["M7", 111.944, 117.45], ["M7", 117.344, 117.45], ["M7", 122.744, 117.45], ["M7", 133.544, 117.45], ["M7", 138.944, 117.45], ["M7", 144.344, 117.45], ["M7", 155.144, 117.45], ["M7", 165.944, 117.45], ["M7", 176.744, 117.45], ["M7", 187.544, 117.45], ["M7", 198.344, 117.45], ["M7", 201.044, 117.45], ["M7", 203.744, 117.45], ["M7", 206.444, 117.45], ["M7", 209.144, 117.45], ["M7", 211.844, 117.45], ["M7", 214.544, 117.45],
  ["M7", 3.944, 139.05], ["M7", 9.344, 139.05], ["M7", 14.744, 139.05], ["M7", 25.544, 139.05], ["M7", 36.344, 139.05], ["M7", 41.744, 139.05], ["M7", 47.144, 139.05], ["M7", 57.944, 139.05], ["M7", 63.344, 139.05], ["M7", 68.744, 139.05], ["M7", 79.544, 139.05], ["M7", 84.944, 139.05], ["M7", 90.344, 139.05], ["M7", 95.744, 139.05], ["M7", 101.144, 139.05], ["M7", 106.544, 139.05], ["M7", 111.944, 139.05], ["M7", 117.344, 139.05], ["M7", 122.744, 139.05], ["M7", 133.544, 139.05], ["M7", 138.944, 139.05], ["M7", 144.344, 139.05], ["M7", 155.144, 139.05], ["M7", 165.944, 139.05], ["M7", 176.744, 139.05], ["M7", 187.544, 139.05], ["M7", 198.344, 139.05], ["M7", 201.044, 139.05], ["M7", 203.744, 139.05], ["M7", 206.444, 139.05], ["M7", 209.144, 139.05], ["M7", 211.844, 139.05], ["M7", 214.544, 139.05],
]
sources.VSS = [
  ["M7", 3.080, 12.15], ["M7", 8.480, 12.15], ["M7", 13.880, 12.15], ["M7", 24.680, 12.15], ["M7", 35.480, 12.15], ["M7", 40.880, 12.15], ["M7", 46.280, 12.15], ["M7", 57.080, 12.15], ["M7", 62.480, 12.15], ["M7", 67.880, 12.15], ["M7", 78.680, 12.15], ["M7", 84.080, 12.15], ["M7", 89.480, 12.15], ["M7", 94.880, 12.15], ["M7", 100.280, 12.15], ["M7", 105.680, 12.15], ["M7", 111.080, 12.15], ["M7", 116.480, 12.15], ["M7", 121.880, 12.15], ["M7", 132.680, 12.15], ["M7", 138.080, 12.15], ["M7", 143.480, 12.15], ["M7", 154.280, 12.15], ["M7", 165.080, 12.15], ["M7", 175.880, 12.15], ["M7", 186.680, 12.15], ["M7", 197.480, 12.15], ["M7", 200.180, 12.15], ["M7", 202.880, 12.15], ["M7", 205.580, 12.15], ["M7", 208.280, 12.15], ["M7", 210.980, 12.15], ["M7", 213.680, 12.15],
  ["M7", 3.080, 33.75], ["M7", 8.480, 33.75], ["M7", 13.880, 33.75], ["M7", 24.680, 33.75], ["M7", 35.480, 33.75], ["M7", 40.880, 33.75], ["M7", 46.280, 33.75], ["M7", 57.080, 33.75], ["M7", 62.480, 33.75], ["M7", 67.880, 33.75], ["M7", 78.680, 33.75], ["M7", 84.080, 33.75], ["M7", 89.480, 33.75], ["M7", 94.880, 33.75], ["M7", 100.280, 33.75], ["M7", 105.680, 33.75], ["M7", 111.080, 33.75], ["M7", 116.480, 33.75], ["M7", 121.880, 33.75], ["M7", 132.680, 33.75], ["M7", 138.080, 33.75], ["M7", 143.480, 33.75], ["M7", 154.280, 33.75], ["M7", 165.080, 33.75], ["M7", 175.880, 33.75], ["M7", 186.680, 33.75], ["M7", 197.480, 33.75], ["M7", 200.180, 33.75], ["M7", 202.880, 33.75], ["M7", 205.580, 33.75], ["M7", 208.280, 33.75], ["M7", 210.980, 33.75], ["M7", 213.680, 33.75],
  ["M7", 3.080, 55.35], ["M7", 8.480, 55.35], ["M7", 13.880, 55.35], ["M7", 24.680, 55.35], ["M7", 35.480, 55.35], ["M7", 40.880, 55.35], ["M7", 46.280, 55.35], ["M7", 57.080, 55.35], ["M7", 62.480, 55.35], ["M7", 67.880, 55.35], ["M7", 78.680, 55.35], ["M7", 84.080, 55.35], ["M7", 89.480, 55.35], ["M7", 94.880, 55.35], ["M7", 100.280, 55.35], ["M7", 105.680, 55.35], ["M7", 111.080, 55.35], ["M7", 116.480, 55.35], ["M7", 121.880, 55.35], ["M7", 132.680, 55.35], ["M7", 138.080, 55.35], ["M7", 143.480, 55.35], ["M7", 154.280, 55.35], ["M7", 165.080, 55.35], ["M7", 175.880, 55.35], ["M7", 186.680, 55.35], ["M7", 197.480, 55.35], ["M7", 200.180, 55.35], ["M7", 202.880, 55.35], ["M7", 205.580, 55.35], ["M7", 208.280, 55.35], ["M7", 210.980, 55.35], ["M7", 213.680, 55.35],
  ["M7", 3.080, 76.95], ["M7", 8.480, 76.95], ["M7", 13.880, 76.95], ["M7", 24.680, 76.95], ["M7", 35.480, 76.95], ["M7", 40.880, 76.95], ["M7", 46.280, 76.95], ["M7", 57.080, 76.95], ["M7", 62.480, 76.95], ["M7", 67.880, 76.95], ["M7", 78.680, 76.95], ["M7", 84.080, 76.95], ["M7", 89.480, 76.95], ["M7", 94.880, 76.95], ["M7", 100.280, 76.95], ["M7", 105.680, 76.95], ["M7", 111.080, 76.95], ["M7", 116.480, 76.95], ["M7", 121.880, 76.95], ["M7", 132.680, 76.95], ["M7", 138.080, 76.95], ["M7", 143.480, 76.95], ["M7", 154.280, 76.95], ["M7", 165.080, 76.95], ["M7", 175.880, 76.95], ["M7", 186.680, 76.95], ["M7", 197.480, 76.95], ["M7", 200.180, 76.95], ["M7", 202.880, 76.95], ["M7", 205.580, 76.95], ["M7", 208.280, 76.95], ["M7", 210.980, 76.95], ["M7", 213.680, 76.95],
  ["M7", 3.080, 98.55], ["M7", 8.480, 98.55], ["M7", 13.880, 98.55], ["M7", 24.680, 98.55], ["M7", 35.480, 98.55], ["M7", 40.880, 98.55], ["M7", 46.280, 98.55], ["M7", 57.080, 98.55], ["M7", 62.480, 98.55], ["M7", 67.880, 98.55], ["M7", 78.680, 98.55], ["M7", 84.080, 98.55], ["M7", 89.480, 98.55], ["M7", 94.880, 98.55], ["M7", 100.280, 98.55], ["M7", 105.680, 98.55], ["M7", 111.080, 98.55], ["M7", 116.480, 98.55], ["M7", 121.880, 98.55], ["M7", 132.680, 98.55], ["M7", 138.080, 98.55], ["M7", 143.480, 98.55], ["M7", 154.280, 98.55], ["M7", 165.080, 98.55], ["M7", 175.880, 98.55], ["M7", 186.680, 98.55], ["M7", 197.480, 98.55], ["M7", 200.180, 98.55], ["M7", 202.880, 98.55], ["M7", 205.580, 98.55], ["M7", 208.280, 98.55], ["M7", 210.980, 98.55], ["M7", 213.680, 98.55],
  ["M7", 3.080, 120.15], ["M7", 8.480, 120.15], ["M7", 13.880, 120.15], ["M7", 24.680, 120.15], ["M7", 35.480, 120.15], ["M7", 40.880, 120.15], ["M7", 46.280, 120.15], ["M7", 57.080, 120.15], ["M7", 62.480, 120.15], ["M7", 67.880, 120.15], ["M7", 78.680, 120.15], ["M7", 84.080, 120.15], ["M7", 89.480, 120.15], ["M7", 94.880, 120.15], ["M7", 100.280, 120.15], ["M7", 105.680, 120.15], ["M7", 111.080, 120.15], ["M7", 116.480, 120.15], ["M7", 121.880, 120.15], ["M7", 132.680, 120.15], ["M7", 138.080, 120.15], ["M7", 143.480, 120.15], ["M7", 154.280, 120.15], ["M7", 165.080, 120.15], ["M7", 175.880, 120.15], ["M7", 186.680, 120.15], ["M7", 197.480, 120.15], ["M7", 200.180, 120.15], ["M7", 202.880, 120.15], ["M7", 205.580, 120.15], ["M7", 208.280, 120.15], ["M7", 210.980, 120.15], ["M7", 213.680, 120.15],
  ["M7", 3.080, 141.75], ["M7", 8.480, 141.75], ["M7", 13.880, 141.75], ["M7", 24.680, 141.75], ["M7", 35.480, 141.75], ["M7", 40.880, 141.75], ["M7", 46.280, 141.75], ["M7", 57.080, 141.75], ["M7", 62.480, 141.75], ["M7", 67.880, 141.75], ["M7", 78.680, 141.75], ["M7", 84.080, 141.75], ["M7", 89.480, 141.75], ["M7", 94.880, 141.75], ["M7", 100.280, 141.75], ["M7", 105.680, 141.75], ["M7", 111.080, 141.75], ["M7", 116.480, 141.75], ["M7", 121.880, 141.75], ["M7", 132.680, 141.75], ["M7", 138.080, 141.75], ["M7", 143.480, 141.75], ["M7", 154.280, 141.75], ["M7", 165.080, 141.75], ["M7", 175.880, 141.75], ["M7", 186.680, 141.75], ["M7", 197.480, 141.75], ["M7", 200.180, 141.75], ["M7", 202.880, 141.75], ["M7", 205.580, 141.75], ["M7", 208.280, 141.75], ["M7", 210.980, 141.75], ["M7", 213.680, 141.75],
]

# faults for the project's own checks whose thresholds or reference differ
# in the turned outline
[[fault]]
name = "wide_macro_turned"
build = "python3 tests/faults/turn_macro.py build/esm_wide/final.def"
command = "make check-floorplan AS_BUILT=1 BUILD=build/esm_wide FLOORPLAN_DEF=build/esm_wide/final.def"
says = "u_mcs_store/u_sram is MX in the plan and R0 here"
release = true
needs = ["build/esm_wide/final.def"]

[[fault]]
name = "wide_east_pin_moved"
build = "python3 tests/faults/move_east_pin.py build/esm_wide/views/esm.lef"
command = "make check-pins AS_BUILT=1 BUILD=build/esm_wide"
says = "ing_out_data[5] is not the mirror of ing_in_data[5]"
release = true
needs = ["build/esm_wide/final.def", "build/esm_wide/views/esm.lef"]

[[fault]]
name = "wide_pin_order"
build = "python3 tests/faults/swap_pins.py build/esm_wide/views/esm.lef"
command = "make check-pin-order AS_BUILT=1 BUILD=build/esm_wide"
says = "FAIL pin order: west edge"
release = true
needs = ["build/esm_wide/views/esm.lef"]

[[fault]]
name = "wide_m7_strap_missing"
build = "python3 tests/faults/drop_m7_strap.py build/esm_wide/final.def"
command = "make check-sources AS_BUILT=1 BUILD=build/esm_wide SIGNOFF_NAME=esm_wide"
says = "the sources are not those of phase 0"
release = true
needs = ["build/esm_wide/final.def"]

[[fault]]
name = "wide_spare_group_removed"
build = "python3 tests/faults/remove_spare_group.py build/esm_wide/final.def"
command = "make check-spares AS_BUILT=1 BUILD=build/esm_wide"
says = "FAIL spares: largest distance"
release = true
needs = ["build/esm_wide/final.def"]
