# Forward latency budget

import os
import re

LIMIT = 240
PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "rtmr_pkg.sv")


def package_constant(name, path=PACKAGE):
    """Value of an integer localparam, following the constants its expression names."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    expressions = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text))
    values = {}

    def value(constant):
        if constant not in expressions:
            raise LookupError(f"{constant} not found in {path}")
        if constant not in values:
            expression = expressions[constant]
            if not re.fullmatch(r"[\w\s()+\-*/]+", expression):
                raise LookupError(f"{constant} has an expression the model cannot read: {expression}")
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            scope = {other: value(other) for other in names}
            values[constant] = int(eval(expression.replace("/", "//"), {"__builtins__": {}}, scope))
        return values[constant]

    return value(name)


def budget(fec_delay, lag):
    """Core cycles from word 0 sampled on rx_data to word 0 launched on tx_data."""
    return [
        ("receive", 5),
        ("FEC domain (FEC_DELAY)", fec_delay),
        ("clamps", 0),
        ("write register", 1),
        ("Gray crossing", 3),
        ("read lag (LATENCY)", lag),
        ("SRAM read and register", 2),
        ("scrambler and output register", 2),
    ]


def bypass_budget(fec_delay, lag, bypass_stages=3):
    """Reads follow the write pointer alone, so a bypass word waits out the FEC delay."""
    rows = budget(fec_delay, lag)
    wait = fec_delay + 1 - bypass_stages
    return [rows[0], ("bypass pipeline", bypass_stages),
            ("wait for the write pointer", wait)] + rows[4:]


def total(rows):
    return sum(cycles for _, cycles in rows)


def largest_lag(fec_delay, limit=LIMIT):
    return limit - total(budget(fec_delay, 0))


def print_budget(fec_delay=None, lag=None, out=print):
    if fec_delay is None:
        fec_delay = package_constant("FEC_DELAY")
    if lag is None:
        lag = package_constant("LAG_DEFAULT")
    fec_rows = budget(fec_delay, lag)
    bypass_rows = bypass_budget(fec_delay, lag)
    width = max(len(name) for name, _ in fec_rows + bypass_rows)
    for title, rows in (("FEC mode", fec_rows), ("bypass mode", bypass_rows)):
        out(f"{title}:")
        for name, cycles in rows:
            out(f"  {name:<{width}} {cycles:4d}")
        out(f"  {'total':<{width}} {total(rows):4d}  (limit {LIMIT})")
    out(f"largest lag within the limit: {largest_lag(fec_delay)}")
    return total(fec_rows), total(bypass_rows)
