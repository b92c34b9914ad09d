import csv
import re
import sys

# Brings the nets of a table out as the probe ports that eco/probe_rtl.patch adds to the RTL, so that the
# equivalence check proves each net equal to its RTL signal.
netlist, table = sys.argv[1], sys.argv[2]
rows = list(csv.DictReader(open(table), delimiter="\t"))
text = open(netlist).read()

header = re.search(r"module frydek_bhs \((.*?)\);", text, re.S)
if not header:
    sys.exit("FAIL no module frydek_bhs header in " + netlist)
signals = sorted({row["signal"] for row in rows})
ports = ",\n    ".join(f"probe_{signal}" for signal in signals)
text = text[:header.end(1)] + ",\n    " + ports + text[header.end(1):]

lines = []
for signal in signals:
    lines.append(f" output [3:0] probe_{signal};")
for row in rows:
    net = row["net"]
    if not re.search(r"(^|[\s(.])\\?" + re.escape(net) + r"[\s),;]", text):
        sys.exit(f"FAIL net {net} of carrier {row['carrier']} is not in {netlist}")
    inverted = {"same": "", "inverted": "~"}[row["polarity"]]
    lines.append(f" assign probe_{row['signal']}[{row['carrier']}] = {inverted}{net};")
end = text.rindex("endmodule")
text = text[:end] + "\n".join(lines) + "\n" + text[end:]
sys.stdout.write(text)
