"""The change's signals with two planted errors, which scripts/metal_nets.py must refuse: the
STATUS decode is taken as qualified by CORE_RESET, which no net of the layout computes, and bit 6's
joining point is forced to the wrong value."""
import importlib.util
import pathlib

spec = importlib.util.spec_from_file_location(
    "change", pathlib.Path(__file__).resolve().parents[2] / "eco" / "eco2" / "signals.py")
change = importlib.util.module_from_spec(spec)
spec.loader.exec_module(change)


def signals(helpers):
    found, joins = change.signals(helpers)
    found["status_word"]["function"] = found["status_word"]["function"] & found["core_reset"]["function"]
    gate, pin, value = joins["rdata6"]["pin"]
    joins["rdata6"]["pin"] = (gate, pin, 1 - value)
    return found, joins
