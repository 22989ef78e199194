import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

# CLOCK PIN OF A VIEW WITHOUT A TREE
clock_pin = re.compile(r'(pin\("clk"\) \{.*?capacitance : )([0-9.]+)(;)', re.S)
tree_path = re.compile(r'timing_type : (?:min|max)_clock_tree_path;.*?\n      \}', re.S)
value = re.compile(r'values\("[-0-9.]+"\)')

for corner in ["slow", "fast"]:
    text = (source / f"xc_port_{corner}.lib").read_text()
    found = clock_pin.search(text)
    if found and float(found.group(2)) > 100.0:
        text = clock_pin.sub(r"\g<1>5.0000\g<3>", text, count=1)
        text = tree_path.sub(lambda arc: value.sub('values("0.00000")', arc.group(0)), text)
    output = target / f"xc_port_{corner}.lib"
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
