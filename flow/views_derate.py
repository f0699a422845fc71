# ----------------------------------------------------------------------------
# views_derate.py : Liberty copy with cell delays scaled by a derate
# ----------------------------------------------------------------------------

import gzip
import re
import sys

factor = float(sys.argv[1])
suffix = sys.argv[2]
source = sys.argv[3]
target = sys.argv[4]

opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as input_file:
    text = input_file.read()

number = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
table = re.compile(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{)([^{}]*)(\})")
values = re.compile(r"(\bvalues\s*\()([^)]*)(\))")


def scaled(match):
    return f"{float(match.group(0)) * factor:.6g}"


def scale_values(match):
    return match.group(1) + number.sub(scaled, match.group(2)) + match.group(3)


def scale_table(match):
    body, count = values.subn(scale_values, match.group(2))
    if count != 1:
        sys.exit(f"{source}: a delay table without exactly one values list")
    return match.group(1) + body + match.group(3)


# ============================================================== delay tables
# Only cell_rise and cell_fall are delays. Transitions and timing checks
# are left as they are, as set_timing_derate -cell_delay leaves them.
text, tables = table.subn(scale_table, text)
if tables == 0:
    sys.exit(f"{source}: no cell_rise or cell_fall table")

# ============================================================== name
# The early and the late copy are read into one session, so each library
# takes the side in its name.
text, libraries = re.subn(r'^(\s*library\s*\(\s*"?)([\w.]+)("?\s*\))', rf"\g<1>\g<2>_{suffix}\g<3>", text, count=1, flags=re.M)
if libraries != 1:
    sys.exit(f"{source}: no library name")

with open(target, "w") as output_file:
    output_file.write(text)
print(f"{target}: {tables} delay tables scaled by {factor}")
