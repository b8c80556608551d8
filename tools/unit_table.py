"""Cell count of each unit synthesized alone, against the block's plan, from the reports of tools/unit_cells.tcl."""
import re
import sys

# unit, modules with their instances in the block, planned cells
PLAN = [
    ("decomposition", [("fbd_decomp", 2)], 14000),
    ("background and detection", [("fbd_background", 1)], 3000),
    ("labeling", [("fbd_label", 1)], 6000),
    ("ring and configuration", [("fbd_ring", 1), ("fbd_config", 1)], 2500),
    ("input, co-registration, blob output", [("fbd_input", 1), ("fbd_coreg", 1), ("fbd_blob_queue", 1)], 5500),
]

def standard_cells(path):
    total = None
    macros = 0
    for line in open(path):
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+cells\s*$", line)
        if found:
            total = int(found.group(1))
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+RM_\S+", line)
        if found:
            macros += int(found.group(1))
    if total is None:
        sys.exit(f"no cell total in {path}")
    return total - macros


folder, block_report = sys.argv[1], sys.argv[2]
block = standard_cells(block_report)
print("# written by tools/unit_table.py from each unit synthesized alone (make unit-cells)")
print(f"{'unit':38} {'planned':>8} {'measured':>9}")
counted = 0
for name, modules, plan in PLAN:
    cells = sum(standard_cells(f"{folder}/{module}.txt") * copies for module, copies in modules)
    counted += cells
    print(f"{name:38} {plan:>8} {cells:>9}")
print(f"{'top glue (whole block less the units)':38} {'':>8} {block - counted:>9}")
print(f"{'block, synthesized whole':38} {31000:>8} {block:>9}")
