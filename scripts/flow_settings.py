"""Read the flow's Tcl settings through tclsh."""

import os
import subprocess

NAMES_SCRIPT = r'''
if {$argc > 1} { set core_side [lindex $argv 1] }
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {$name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_platform tcl_version auto_path auto_index tcl_pkgPath errorInfo errorCode}} {
    continue
  }
  if {[array exists $name]} { continue }
  puts "$name\t[string map {"\n" " "} [set $name]]"
}
'''


def load(path, core_side=None):
    """Return the settings as a dict of strings."""
    command = ["tclsh", "/dev/stdin", os.path.abspath(path)]
    if core_side is not None:
        command.append(str(core_side))
    result = subprocess.run(command, input=NAMES_SCRIPT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path} could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def number(settings, name):
    return float(settings[name])


def words(settings, name):
    return settings[name].split()
