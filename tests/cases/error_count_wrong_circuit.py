#!/usr/bin/env python3
import importlib.util
import pathlib
import sys

path = pathlib.Path(__file__).resolve().parents[2] / "flow" / "error_count.py"
specification = importlib.util.spec_from_file_location("error_count", path)
count = importlib.util.module_from_spec(specification)
sys.modules["error_count"] = count
specification.loader.exec_module(count)
solve = count.solve


# The one-cell circuit of INT_ENABLE bit 2's term is the cluster's mux2. Its data inputs swap after
# the solver, so that the flop takes pwdata bit 2 without a write and holds its value on one.
def swapped(terms, kinds):
    found = solve(terms, kinds)
    if found and terms == ("enable",) and kinds == ["mux2"]:
        pins = found[1][0]
        pins[1], pins[2] = pins[2], pins[1]
    return found


count.solve = swapped
count.main()
