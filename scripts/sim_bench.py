"""Parts shared by the gate-level simulation checks: port declarations, the DUT and the run."""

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
