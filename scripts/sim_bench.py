"""Parts shared by the gate-level simulation checks: port declarations, the DUT and the run."""

import math
import os
import subprocess

import netlist


def escaped(name):
    return "\\%s " % name


def ports(module):
    lines = []
    for name, direction in module.ports.items():
        width = "[%d:%d] " % module.widths[name] if name in module.widths else ""
        if direction == "input":
            lines.append("  logic %s%s = '0;" % (width, name))
        else:
            lines.append("  wire %s%s;" % (width, name))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in module.ports)
    lines.append("\n  %s dut (\n%s\n  );" % (module.name, connections))
    return "\n".join(lines)


def clock_period_ps(text):
    """A bench clock period given in ns, as whole picoseconds, which the benches' 1 ps precision holds."""
    try:
        period = float(text)
    except ValueError:
        raise ValueError("clock period %r ns is no number" % text)
    if not math.isfinite(period) or period <= 0:
        raise ValueError("clock period %s ns is not a positive time" % text)
    picoseconds = round(period * 1000)
    if abs(period * 1000 - picoseconds) > 1e-6:
        raise ValueError("clock period %s ns is not a whole number of picoseconds" % text)
    if picoseconds < 2:
        raise ValueError("clock period %s ns leaves no phase of a picosecond or more" % text)
    return picoseconds


def clock_driver(name, period_ps):
    """The always block that runs a clock from 0, rising half a period in."""
    if period_ps % 2 == 0:
        return "always #%g %s = ~%s;" % (period_ps / 2000, name, name)

    # Half of an odd period would be rounded to the 1 ps precision, which
    # changes the period, so the low phase is made 1 ps longer than the high.
    low = (period_ps + 1) // 2
    high = period_ps - low
    return "always begin\n    #%g %s = 1'b1;\n    #%g %s = 1'b0;\n  end" % (low / 1000, name, high / 1000, name)


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise ValueError("missing %s" % path)
        modules.update(netlist.parse(open(path).read()))
    return modules


def run(command, folder, files, log_name, timeout):
    """Write the file list and run the simulator. Returns the log text, or None on a time-out."""
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log_path = os.path.join(folder, log_name)
    try:
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        open(log_path, "w").write("time-out after %d s\n" % timeout)
        return None, None
    text = result.stdout + result.stderr
    open(log_path, "w").write(text)
    return text, result.returncode
