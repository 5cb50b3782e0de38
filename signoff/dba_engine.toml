include = "signoff/dba_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dba_engine/base/1_synth.v"
odb = "build/flow/results/asap7/dba_engine/base/6_final.odb"
gds = "build/flow/results/asap7/dba_engine/base/6_final.gds"

# Register file: the kit's model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"
