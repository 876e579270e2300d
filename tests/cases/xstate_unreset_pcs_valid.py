"""Bad case for the four-state check: the RTL with pcs_valid left out of reset.

The output unit's port register no longer clears pcs_valid in reset and holds it when no word
is sent, so it stays unknown from power-up until the first word. The copy of the file list
names the patched output unit in place of the listed one (under rtl/, or under an ECO's build).
"""

import os
import sys


def main(file_list, target_dir):
    os.makedirs(target_dir, exist_ok=True)
    lines = open(file_list).read().splitlines()
    listed = [line for line in lines if os.path.basename(line) == "icd_output.sv"]
    if len(listed) != 1:
        print(f"{file_list} does not list icd_output.sv once")
        return 1
    source = listed[0]
    text = open(source).read()
    reset = "    if (rst) begin\n      pcs_valid <= 1'b0;\n"
    idle = "    end else begin\n      pcs_valid <= 1'b0;\n"
    if text.count(reset) != 1 or text.count(idle) != 1:
        print(f"the port register of {source} has changed; the patch does not apply")
        return 1
    text = text.replace(reset, "    if (rst) begin\n").replace(idle, "    end else begin\n      pcs_valid <= pcs_valid;\n")
    patched = os.path.join(target_dir, "icd_output.sv")
    open(patched, "w").write(text)

    with open(os.path.join(target_dir, "files.f"), "w") as handle:
        handle.write("\n".join(patched if line == source else line for line in lines) + "\n")
    print(f"pcs_valid taken out of reset in {patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
