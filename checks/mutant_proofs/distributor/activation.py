#!/usr/bin/env python3
import json
import os
import sys

# The distributor with its outputs replaced by one, bad, which is high
# when mutant 29 would write another set-free time than the design does.
source_path, wrapper_path, target_path, target_wrapper_path = sys.argv[1:5]
design = json.load(open(source_path))
module = design["modules"]["mlse_distributor"]
nets = module["netnames"]
bad = 1 + max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
              for bit in bits if isinstance(bit, int))
module["cells"]["activation"] = {
    "hide_name": 0, "type": "activation", "attributes": {}, "parameters": {},
    "port_directions": {"select": "input", "set": "input", "previous": "input", "result": "input",
                        "late_start": "input", "bad": "output"},
    "connections": {"select": nets["stage3_select"]["bits"], "set": nets["stage3_set"]["bits"],
                    "previous": module["cells"]["$4249"]["connections"]["A"],
                    "result": nets["stage3_result"]["bits"], "late_start": nets["stage3_late_start"]["bits"],
                    "bad": [bad]},
}
for name in [name for name, port in module["ports"].items() if port["direction"] == "output"]:
    del module["ports"][name]
module["ports"]["bad"] = {"direction": "output", "bits": [bad]}
nets["bad"] = {"hide_name": 0, "bits": [bad], "attributes": {}}
os.makedirs(os.path.dirname(target_path), exist_ok=True)
json.dump(design, open(target_path, "w"))

wrapper = open(wrapper_path).read().replace("miter u_miter (", "mlse_distributor u_distributor (")
wrapper = wrapper.replace(".in_", ".").replace(".trigger(trigger)", ".bad(trigger)")
open(target_wrapper_path, "w").write(wrapper)
