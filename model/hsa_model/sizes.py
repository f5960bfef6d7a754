# Sizes shared with the RTL package
import pathlib
import re

# Read the equalizer size from rtl/hsa_pkg.sv, so the model and the RTL can never differ
_PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "hsa_pkg.sv"
_MATCH = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)\s*;", _PACKAGE.read_text())
if _MATCH is None:
    raise RuntimeError(f"EQ_TAPS not found in {_PACKAGE}")
EQ_TAPS = int(_MATCH.group(1))
