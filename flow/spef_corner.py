# ============================================================================
# spef_corner.py : corner SPEF scaled from the nominal extraction
# ============================================================================
import sys


def fail(message):
    print("spef_corner: " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: spef_corner.py NOMINAL.spef CORNER.spef CAP_SCALE")
source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])

# ----------------------------------------------------------------------------
# Capacitance scaled, resistance kept
# ----------------------------------------------------------------------------
# Net totals and every ground and coupling value of a *CAP section take the
# factor, as the flow's wire estimates do for the corner.
nets = 0
values = 0
section = None
with open(source) as nominal, open(target, "w") as corner:
    for number, line in enumerate(nominal, 1):
        if line.startswith("*"):
            section = line.split(None, 1)[0]
            if section == "*C_UNIT" and line.split()[1:] != ["1", "PF"]:
                fail("%s:%d: capacitance unit %s, 1 PF expected" % (source, number, " ".join(line.split()[1:])))
            if section == "*D_NET":
                fields = line.split()
                if len(fields) != 3:
                    fail("%s:%d: unread net line" % (source, number))
                line = "%s %s %.6g\n" % (fields[0], fields[1], float(fields[2]) * scale)
                nets += 1
        elif section == "*CAP" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                fail("%s:%d: unread capacitance line" % (source, number))
            fields[-1] = "%.6g" % (float(fields[-1]) * scale)
            line = " ".join(fields) + "\n"
            values += 1
        corner.write(line)

if nets == 0 or values == 0:
    fail("%s holds %d nets and %d capacitances" % (source, nets, values))
print("spef_corner: %s, %d nets, %d capacitances scaled by %g" % (target, nets, values, scale))
