include = ["signoff/jasper_rop.limits.toml", "signoff/jasper_rop.common.toml"]
design = "designs/jasper_rop.json"
patience = 4

# Revision B0: the timing round on the routed A0 top, with the B0 slice
[vars]
slice = "build/rop_slice_b0"

[files]
synth = "build/jasper_rop/synth/1_synth.v"
odb = "build/jasper_rop_b0/6_final.odb"
gds = "build/jasper_rop_b0/6_final.gds"

[frozen]
start = "build/jasper_rop/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "After netlist freeze a round may only resize cells, swap Vt, add or remove buffers and move cells; outline, pins, macros, grid and clock tree stay as in A0."

[[mode]]
name = "func"
sdc = ["constraints/jasper_rop.func.sdc"]
vars = { CORE_PERIOD = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/jasper_rop.shift.sdc"]

# The workload runs at B0's period too, for power and drop
[power]
workload = "test=workload +period_ns=1.2"

# B0 runs clk_core at 1.20 ns
[[goal]]
figure = "period_ns"
max = 1.2

# A round touches at most 4% of the level's cells
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0
