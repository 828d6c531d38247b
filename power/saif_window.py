import re
import sys

source, target, from_ns, to_ns = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

# The simulator counts toggles from the dump's start alone, but gives DURATION from time 0 and adds the
# time before the start to T0, so both are set back to the window here.
timescale_ps = {"1ps": 1, "1ns": 1000, "1fs": 0.001}
record = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
duration = None
window = None
offset = None
nets = 0
unknown = 0

with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if duration is None:
            match = re.match(r"\s*\(TIMESCALE (\S+)\)", line)
            if match:
                if match.group(1) not in timescale_ps:
                    sys.exit(f"saif_window: FAIL timescale {match.group(1)} not known")
                step = timescale_ps[match.group(1)]
                offset = round(from_ns * 1000 / step)
                window = round(to_ns * 1000 / step) - offset
            match = re.match(r"\s*\(DURATION (\d+)\)", line)
            if match:
                if window is None:
                    sys.exit("saif_window: FAIL DURATION before TIMESCALE")
                duration = int(match.group(1))
                if duration != offset + window:
                    sys.exit(f"saif_window: FAIL the dump lasts {duration}, not to the window's end {offset + window}")
                line = line.replace(match.group(1), str(window))
            out.write(line)
            continue
        match = record.search(line)
        if match:
            t0, t1, tz, tx = (int(value) for value in match.groups())
            if t0 + t1 + tz + tx != duration or t0 < offset:
                sys.exit(f"saif_window: FAIL times do not add up: {line.strip()}")
            if tz or tx:
                unknown += 1
            line = line[:match.start()] + f"(T0 {t0 - offset}) (T1 {t1}) (TZ {tz}) (TX {tx})" + line[match.end():]
            nets += 1
        out.write(line)

if duration is None or nets == 0:
    sys.exit(f"saif_window: FAIL no DURATION or no nets in {source}")
if unknown:
    sys.exit(f"saif_window: FAIL {unknown} nets X or Z in the window")
print(f"saif_window: {nets} nets over {window} steps from {offset}")
