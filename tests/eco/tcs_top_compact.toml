include = "signoff/tcs_top_compact.toml"
name = "tcs_top_compact"

# The base's final layout; make metal-eco-signoff sets it to the stage's base.
[vars]
eco_base = "build/tcs_top/final"

[frozen]
start = "$eco_base/final.def"
keep = ["base_layers", "pins", "outline", "ports", "logic"]
reason = "A metal-only change keeps every cell, fill included, on its master and place, so only wires and vias differ from the base. The trial change keeps the function, so the logic gains only inverter pairs."
