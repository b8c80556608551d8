"""Cell count of each unit synthesized alone, against the block's plan, from the reports of tools/unit_cells.tcl."""
import re
import sys

# unit, module, instances in the block, planned cells
PLAN = [
    ("input", "fbd_input", 1, None),
    ("co-registration", "fbd_coreg", 1, None),
    ("decomposition", "fbd_decomp", 2, 14000),
    ("background and detection", "fbd_background", 1, 3000),
    ("labeling", "fbd_label", 1, 6000),
    ("blob output", "fbd_blob_queue", 1, None),
    ("ring", "fbd_ring", 1, None),
    ("configuration", "fbd_config", 1, None),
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
rows = []
counted = 0
for name, module, copies, plan in PLAN:
    cells = standard_cells(f"{folder}/{module}.txt") * copies
    counted += cells
    rows.append((name, module if copies == 1 else f"{module} x{copies}", plan, cells))
rows.append(("top (coefficient bank, status glue)", "fbd", None, block - counted))
print("# written by tools/unit_table.py from each unit synthesized alone (make unit-cells)")
print(f"{'unit':38} {'module':20} {'planned':>8} {'measured':>9}")
for name, module, plan, cells in rows:
    print(f"{name:38} {module:20} {plan if plan else '-':>8} {cells:>9}")
print(f"{'block, synthesized whole':38} {'fbd':20} {31000:>8} {block:>9}")
