#!/usr/bin/env python3
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, sys.argv[1])))
print(" ".join(os.path.join(root, name) for name in design["files"]))
