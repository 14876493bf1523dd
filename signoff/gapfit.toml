include = "signoff/gapfit.limits.toml"
design = "designs/gapfit.json"
patience = 2

# A run on an earlier stage: -D database=6_cts.odb
[vars]
database = "8_final.odb"

[files]
synth = "build/gapfit/1_synth.v"
odb = "build/gapfit/$database"
gds = "build/gapfit/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gapfit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gapfit_shift.sdc"]

# The bench tests the partition inside the top, which holds the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Port budgets, as derived in the specification's port budgets
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 25.0
[[timing.port]]
name = ["cal_*"]
modes = ["func"]
input_ns = [0.2, 10.229]
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.2, 7.485]
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.2, 9.356]
[[timing.port]]
name = ["fit_*"]
modes = ["func"]
output_ns = [0.0, 7.485]
[[timing.port]]
name = ["cal_*", "cfg_*", "rst_core_n"]
modes = ["shift"]
input_ns = [0.2, 26.0]
[[timing.port]]
name = ["fit_*"]
modes = ["shift"]
output_pct = [0, 35]
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 80]
output_pct = [0, 80]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and the chains are stitched after placement"
