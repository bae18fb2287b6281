include = ["signoff/esm_1200.limits.toml", "signoff/esm_block.toml"]
# the RTL of the release with the three patches on a copy, with clk at 833 ps
design = "$design_file"

[vars]
design_file = "build/esm_1200/design.json"

[files]
synth = "build/esm_1200/synth.v"
def = "build/esm_1200/final.def"
gds = "build/esm_1200/final.gds"

# The chip's M8 straps are taken to come in VDD and VSS pairs 2.7 um apart,
# a pair every 21.6 um (twice the pitch of the block's M7 straps), with the
# northmost VDD strap 4.32 um below the top of the core, over the top row of
# SRAMs. The drop is judged with a source wherever an M8 strap crosses an M7
# strap of its net. make grid-phases judges the other phases of the pitch.
[power]
# feed points of the assumed M8 grid at phase 0, written by scripts/m8_sources.py
sources.VDD = [
  ["M7", 3.944, 16.74], ["M7", 14.744, 16.74], ["M7", 25.544, 16.74], ["M7", 36.344, 16.74], ["M7", 47.144, 16.74], ["M7", 57.944, 16.74], ["M7", 68.744, 16.74], ["M7", 79.544, 16.74], ["M7", 90.344, 16.74], ["M7", 101.144, 16.74], ["M7", 106.544, 16.74], ["M7", 111.944, 16.74], ["M7", 114.644, 16.74], ["M7", 117.344, 16.74], ["M7", 120.044, 16.74], ["M7", 122.744, 16.74], ["M7", 125.444, 16.74], ["M7", 128.144, 16.74], ["M7", 130.844, 16.74], ["M7", 133.544, 16.74], ["M7", 138.944, 16.74],
  ["M7", 3.944, 38.34], ["M7", 14.744, 38.34], ["M7", 25.544, 38.34], ["M7", 36.344, 38.34], ["M7", 47.144, 38.34], ["M7", 57.944, 38.34], ["M7", 68.744, 38.34], ["M7", 79.544, 38.34], ["M7", 90.344, 38.34], ["M7", 101.144, 38.34], ["M7", 106.544, 38.34], ["M7", 111.944, 38.34], ["M7", 114.644, 38.34], ["M7", 117.344, 38.34], ["M7", 120.044, 38.34], ["M7", 122.744, 38.34], ["M7", 125.444, 38.34], ["M7", 128.144, 38.34], ["M7", 130.844, 38.34], ["M7", 133.544, 38.34], ["M7", 138.944, 38.34],
  ["M7", 3.944, 59.94], ["M7", 14.744, 59.94], ["M7", 25.544, 59.94], ["M7", 36.344, 59.94], ["M7", 47.144, 59.94], ["M7", 57.944, 59.94], ["M7", 68.744, 59.94], ["M7", 79.544, 59.94], ["M7", 90.344, 59.94], ["M7", 101.144, 59.94], ["M7", 106.544, 59.94], ["M7", 111.944, 59.94], ["M7", 114.644, 59.94], ["M7", 117.344, 59.94], ["M7", 120.044, 59.94], ["M7", 122.744, 59.94], ["M7", 125.444, 59.94], ["M7", 128.144, 59.94], ["M7", 130.844, 59.94], ["M7", 133.544, 59.94], ["M7", 138.944, 59.94],
  ["M7", 3.944, 81.54], ["M7", 14.744, 81.54], ["M7", 25.544, 81.54], ["M7", 36.344, 81.54], ["M7", 47.144, 81.54], ["M7", 57.944, 81.54], ["M7", 68.744, 81.54], ["M7", 79.544, 81.54], ["M7", 90.344, 81.54], ["M7", 101.144, 81.54], ["M7", 106.544, 81.54], ["M7", 111.944, 81.54], ["M7", 114.644, 81.54], ["M7", 117.344, 81.54], ["M7", 120.044, 81.54], ["M7", 122.744, 81.54], ["M7", 125.444, 81.54], ["M7", 128.144, 81.54], ["M7", 130.844, 81.54], ["M7", 133.544, 81.54], ["M7", 138.944, 81.54],
  ["M7", 3.944, 103.14], ["M7", 14.744, 103.14], ["M7", 25.544, 103.14], ["M7", 36.344, 103.14], ["M7", 47.144, 103.14], ["M7", 57.944, 103.14], ["M7", 68.744, 103.14], ["M7", 79.544, 103.14], ["M7", 90.344, 103.14], ["M7", 101.144, 103.14], ["M7", 106.544, 103.14], ["M7", 111.944, 103.14], ["M7", 114.644, 103.14], ["M7", 117.344, 103.14], ["M7", 120.044, 103.14], ["M7", 122.744, 103.14], ["M7", 125.444, 103.14], ["M7", 128.144, 103.14], ["M7", 130.844, 103.14], ["M7", 133.544, 103.14], ["M7", 138.944, 103.14],
  ["M7", 3.944, 124.74], ["M7", 14.744, 124.74], ["M7", 25.544, 124.74], ["M7", 36.344, 124.74], ["M7", 47.144, 124.74], ["M7", 57.944, 124.74], ["M7", 68.744, 124.74], ["M7", 79.544, 124.74], ["M7", 90.344, 124.74], ["M7", 101.144, 124.74], ["M7", 106.544, 124.74], ["M7", 111.944, 124.74], ["M7", 114.644, 124.74], ["M7", 117.344, 124.74], ["M7", 120.044, 124.74], ["M7", 122.744, 124.74], ["M7", 125.444, 124.74], ["M7", 128.144, 124.74], ["M7", 130.844, 124.74], ["M7", 133.544, 124.74], ["M7", 138.944, 124.74],
  ["M7", 3.944, 146.34], ["M7", 14.744, 146.34], ["M7", 25.544, 146.34], ["M7", 36.344, 146.34], ["M7", 47.144, 146.34], ["M7", 57.944, 146.34], ["M7", 68.744, 146.34], ["M7", 79.544, 146.34], ["M7", 90.344, 146.34], ["M7", 101.144, 146.34], ["M7", 106.544, 146.34], ["M7", 111.944, 146.34], ["M7", 114.644, 146.34], ["M7", 117.344, 146.34], ["M7", 120.044, 146.34], ["M7", 122.744, 146.34], ["M7", 125.444, 146.34], ["M7", 128.144, 146.34], ["M7", 130.844, 146.34], ["M7", 133.544, 146.34], ["M7", 138.944, 146.34],
  ["M7", 3.944, 167.94], ["M7", 14.744, 167.94], ["M7", 25.544, 167.94], ["M7", 36.344, 167.94], ["M7", 47.144, 167.94], ["M7", 57.944, 167.94], ["M7", 68.744, 167.94], ["M7", 79.544, 167.94], ["M7", 90.344, 167.94], ["M7", 101.144, 167.94], ["M7", 106.544, 167.94], ["M7", 111.944, 167.94], ["M7", 114.644, 167.94], ["M7", 117.344, 167.94], ["M7", 120.044, 167.94], ["M7", 122.744, 167.94], ["M7", 125.444, 167.94], ["M7", 128.144, 167.94], ["M7", 130.844, 167.94], ["M7", 133.544, 167.94], ["M7", 138.944, 167.94],
  ["M7", 3.944, 189.54], ["M7", 14.744, 189.54], ["M7", 25.544, 189.54], ["M7", 36.344, 189.54], ["M7", 47.144, 189.54], ["M7", 57.944, 189.54], ["M7", 68.744, 189.54], ["M7", 79.544, 189.54], ["M7", 90.344, 189.54], ["M7", 101.144, 189.54], ["M7", 106.544, 189.54], ["M7", 111.944, 189.54], ["M7", 114.644, 189.54], ["M7", 117.344, 189.54], ["M7", 120.044, 189.54], ["M7", 122.744, 189.54], ["M7", 125.444, 189.54], ["M7", 128.144, 189.54], ["M7", 130.844, 189.54], ["M7", 133.544, 189.54], ["M7", 138.944, 189.54],
  ["M7", 3.944, 211.14], ["M7", 14.744, 211.14], ["M7", 25.544, 211.14], ["M7", 36.344, 211.14], ["M7", 47.144, 211.14], ["M7", 57.944, 211.14], ["M7", 68.744, 211.14], ["M7", 79.544, 211.14], ["M7", 90.344, 211.14], ["M7", 101.144, 211.14], ["M7", 106.544, 211.14], ["M7", 111.944, 211.14], ["M7", 114.644, 211.14], ["M7", 117.344, 211.14], ["M7", 120.044, 211.14], ["M7", 122.744, 211.14], ["M7", 125.444, 211.14], ["M7", 128.144, 211.14], ["M7", 130.844, 211.14], ["M7", 133.544, 211.14], ["M7", 138.944, 211.14],
]
sources.VSS = [
  ["M7", 3.080, 19.44], ["M7", 13.880, 19.44], ["M7", 24.680, 19.44], ["M7", 35.480, 19.44], ["M7", 46.280, 19.44], ["M7", 57.080, 19.44], ["M7", 67.880, 19.44], ["M7", 78.680, 19.44], ["M7", 89.480, 19.44], ["M7", 100.280, 19.44], ["M7", 105.680, 19.44], ["M7", 111.080, 19.44], ["M7", 113.780, 19.44], ["M7", 116.480, 19.44], ["M7", 119.180, 19.44], ["M7", 121.880, 19.44], ["M7", 124.580, 19.44], ["M7", 127.280, 19.44], ["M7", 129.980, 19.44], ["M7", 132.680, 19.44], ["M7", 138.080, 19.44],
  ["M7", 3.080, 41.04], ["M7", 13.880, 41.04], ["M7", 24.680, 41.04], ["M7", 35.480, 41.04], ["M7", 46.280, 41.04], ["M7", 57.080, 41.04], ["M7", 67.880, 41.04], ["M7", 78.680, 41.04], ["M7", 89.480, 41.04], ["M7", 100.280, 41.04], ["M7", 105.680, 41.04], ["M7", 111.080, 41.04], ["M7", 113.780, 41.04], ["M7", 116.480, 41.04], ["M7", 119.180, 41.04], ["M7", 121.880, 41.04], ["M7", 124.580, 41.04], ["M7", 127.280, 41.04], ["M7", 129.980, 41.04], ["M7", 132.680, 41.04], ["M7", 138.080, 41.04],
  ["M7", 3.080, 62.64], ["M7", 13.880, 62.64], ["M7", 24.680, 62.64], ["M7", 35.480, 62.64], ["M7", 46.280, 62.64], ["M7", 57.080, 62.64], ["M7", 67.880, 62.64], ["M7", 78.680, 62.64], ["M7", 89.480, 62.64], ["M7", 100.280, 62.64], ["M7", 105.680, 62.64], ["M7", 111.080, 62.64], ["M7", 113.780, 62.64], ["M7", 116.480, 62.64], ["M7", 119.180, 62.64], ["M7", 121.880, 62.64], ["M7", 124.580, 62.64], ["M7", 127.280, 62.64], ["M7", 129.980, 62.64], ["M7", 132.680, 62.64], ["M7", 138.080, 62.64],
  ["M7", 3.080, 84.24], ["M7", 13.880, 84.24], ["M7", 24.680, 84.24], ["M7", 35.480, 84.24], ["M7", 46.280, 84.24], ["M7", 57.080, 84.24], ["M7", 67.880, 84.24], ["M7", 78.680, 84.24], ["M7", 89.480, 84.24], ["M7", 100.280, 84.24], ["M7", 105.680, 84.24], ["M7", 111.080, 84.24], ["M7", 113.780, 84.24], ["M7", 116.480, 84.24], ["M7", 119.180, 84.24], ["M7", 121.880, 84.24], ["M7", 124.580, 84.24], ["M7", 127.280, 84.24], ["M7", 129.980, 84.24], ["M7", 132.680, 84.24], ["M7", 138.080, 84.24],
  ["M7", 3.080, 105.84], ["M7", 13.880, 105.84], ["M7", 24.680, 105.84], ["M7", 35.480, 105.84], ["M7", 46.280, 105.84], ["M7", 57.080, 105.84], ["M7", 67.880, 105.84], ["M7", 78.680, 105.84], ["M7", 89.480, 105.84], ["M7", 100.280, 105.84], ["M7", 105.680, 105.84], ["M7", 111.080, 105.84], ["M7", 113.780, 105.84], ["M7", 116.480, 105.84], ["M7", 119.180, 105.84], ["M7", 121.880, 105.84], ["M7", 124.580, 105.84], ["M7", 127.280, 105.84], ["M7", 129.980, 105.84], ["M7", 132.680, 105.84], ["M7", 138.080, 105.84],
  ["M7", 3.080, 127.44], ["M7", 13.880, 127.44], ["M7", 24.680, 127.44], ["M7", 35.480, 127.44], ["M7", 46.280, 127.44], ["M7", 57.080, 127.44], ["M7", 67.880, 127.44], ["M7", 78.680, 127.44], ["M7", 89.480, 127.44], ["M7", 100.280, 127.44], ["M7", 105.680, 127.44], ["M7", 111.080, 127.44], ["M7", 113.780, 127.44], ["M7", 116.480, 127.44], ["M7", 119.180, 127.44], ["M7", 121.880, 127.44], ["M7", 124.580, 127.44], ["M7", 127.280, 127.44], ["M7", 129.980, 127.44], ["M7", 132.680, 127.44], ["M7", 138.080, 127.44],
  ["M7", 3.080, 149.04], ["M7", 13.880, 149.04], ["M7", 24.680, 149.04], ["M7", 35.480, 149.04], ["M7", 46.280, 149.04], ["M7", 57.080, 149.04], ["M7", 67.880, 149.04], ["M7", 78.680, 149.04], ["M7", 89.480, 149.04], ["M7", 100.280, 149.04], ["M7", 105.680, 149.04], ["M7", 111.080, 149.04], ["M7", 113.780, 149.04], ["M7", 116.480, 149.04], ["M7", 119.180, 149.04], ["M7", 121.880, 149.04], ["M7", 124.580, 149.04], ["M7", 127.280, 149.04], ["M7", 129.980, 149.04], ["M7", 132.680, 149.04], ["M7", 138.080, 149.04],
  ["M7", 3.080, 170.64], ["M7", 13.880, 170.64], ["M7", 24.680, 170.64], ["M7", 35.480, 170.64], ["M7", 46.280, 170.64], ["M7", 57.080, 170.64], ["M7", 67.880, 170.64], ["M7", 78.680, 170.64], ["M7", 89.480, 170.64], ["M7", 100.280, 170.64], ["M7", 105.680, 170.64], ["M7", 111.080, 170.64], ["M7", 113.780, 170.64], ["M7", 116.480, 170.64], ["M7", 119.180, 170.64], ["M7", 121.880, 170.64], ["M7", 124.580, 170.64], ["M7", 127.280, 170.64], ["M7", 129.980, 170.64], ["M7", 132.680, 170.64], ["M7", 138.080, 170.64],
  ["M7", 3.080, 192.24], ["M7", 13.880, 192.24], ["M7", 24.680, 192.24], ["M7", 35.480, 192.24], ["M7", 46.280, 192.24], ["M7", 57.080, 192.24], ["M7", 67.880, 192.24], ["M7", 78.680, 192.24], ["M7", 89.480, 192.24], ["M7", 100.280, 192.24], ["M7", 105.680, 192.24], ["M7", 111.080, 192.24], ["M7", 113.780, 192.24], ["M7", 116.480, 192.24], ["M7", 119.180, 192.24], ["M7", 121.880, 192.24], ["M7", 124.580, 192.24], ["M7", 127.280, 192.24], ["M7", 129.980, 192.24], ["M7", 132.680, 192.24], ["M7", 138.080, 192.24],
  ["M7", 3.080, 213.84], ["M7", 13.880, 213.84], ["M7", 24.680, 213.84], ["M7", 35.480, 213.84], ["M7", 46.280, 213.84], ["M7", 57.080, 213.84], ["M7", 67.880, 213.84], ["M7", 78.680, 213.84], ["M7", 89.480, 213.84], ["M7", 100.280, 213.84], ["M7", 105.680, 213.84], ["M7", 111.080, 213.84], ["M7", 113.780, 213.84], ["M7", 116.480, 213.84], ["M7", 119.180, 213.84], ["M7", 121.880, 213.84], ["M7", 124.580, 213.84], ["M7", 127.280, 213.84], ["M7", 129.980, 213.84], ["M7", 132.680, 213.84], ["M7", 138.080, 213.84],
]

# faults for the project's own checks on the speed grade
[[fault]]
name = "grade_pin_moved"
build = "python3 tests/faults/move_east_pin.py build/esm_1200/views/esm.lef"
command = "make check-pin-places AS_BUILT=1 BUILD=build/esm_1200"
says = "FAIL pin places: ing_out_data[5] is at"
release = true
needs = ["build/esm_1200/views/esm.lef"]

[[fault]]
name = "grade_slvt_past_limit"
build = "python3 tests/faults/swap_to_slvt.py build/esm_1200/final.def"
command = "make check-slvt AS_BUILT=1 BUILD=build/esm_1200"
says = "FAIL SLVT: "
release = true
needs = ["build/esm_1200/final.def"]

[[fault]]
name = "grade_spare_group_removed"
build = "python3 tests/faults/remove_spare_group.py build/esm_1200/final.def"
command = "make check-spares AS_BUILT=1 BUILD=build/esm_1200"
says = "FAIL spares: largest distance"
release = true
needs = ["build/esm_1200/final.def"]

[[fault]]
name = "grade_mcs_at_edge"
build = "python3 tests/faults/raise_mcs.py build/esm_1200/final.def"
command = "make check-floorplan AS_BUILT=1 BUILD=build/esm_1200 FLOORPLAN_DEF=build/esm_1200/final.def"
says = "FAIL u_mcs_store/u_sram stands"
release = true
needs = ["build/esm_1200/final.def"]
