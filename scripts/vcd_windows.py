"""Net activity of each dumped window of a VCD"""

import re
from pathlib import Path

VAR = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


class VcdError(Exception):
    pass


def read_header(handle):
    """Bit names by identifier and the time unit in seconds"""
    bits = {}
    unit = None
    timescale = None
    for line in handle:
        # Read the time unit, which may span lines
        if line.startswith("$timescale"):
            timescale = ""
        if timescale is not None and unit is None:
            timescale += line
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", timescale)
            if match:
                scale = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
                unit = int(match.group(1)) * scale

        # Name every bit of each variable
        match = VAR.match(line.strip())
        if match:
            width, key, name, high, low = match.groups()
            name = name.lstrip("\\")
            width = int(width)
            if width == 1:
                bits[key] = [name if high is None else f"{name}[{high}]"]
            else:
                high = int(high) if high is not None else width - 1
                low = int(low) if low is not None else 0
                step = -1 if high >= low else 1
                bits[key] = [f"{name}[{index}]" for index in range(high, low + step, step)]
        if line.startswith("$enddefinitions"):
            break
    else:
        raise VcdError("no $enddefinitions")
    if unit is None:
        raise VcdError("no $timescale")
    return bits, unit


def measure(path, names):
    """Toggles and high time of every bit in each $dumpon to $dumpoff stretch

    The stretches are named in order by names. Values are taken at the end of
    each time step, so zero-delay glitches within one step are not counted.
    Returns {name: (start, end, unit, {bit: (toggles, high time)})}, times in
    the file's units and unit in seconds.
    """
    path = Path(path)
    if not path.is_file():
        raise VcdError(f"{path} not found")
    windows = {}
    with open(path, errors="replace") as handle:
        bits, unit = read_header(handle)
        width = {key: len(names_of) for key, names_of in bits.items()}
        window = None
        now = 0
        value = {}
        since = {}
        toggles = {}
        high = {}
        step = {}
        in_block = False

        # Apply the last value of each identifier in one time step
        def settle():
            for key, new in step.items():
                old = value.get(key)
                if old == new:
                    continue
                if old is not None:
                    for index in range(width[key]):
                        before = old[index] if index < len(old) else old[-1]
                        after = new[index]
                        if before != after and before in "01" and after in "01":
                            toggles[key][index] += 1
                        if before == "1":
                            high[key][index] += now - since[key]
                    since[key] = now
                else:
                    since[key] = now
                value[key] = new
            step.clear()

        # Close one window, counting high time up to its end
        def close(end):
            for key, old in value.items():
                for index in range(width[key]):
                    if old[index] == "1":
                        high[key][index] += end - since[key]
            activity = {}
            for key, names_of in bits.items():
                for index, bit in enumerate(names_of):
                    activity[bit] = (toggles[key][index], high[key][index])
            windows[window][1] = end
            windows[window].append(activity)

        for line in handle:
            head = line[:1]
            if head == "#":
                if window is not None and not in_block:
                    settle()
                now = int(line[1:])
                continue
            if line.startswith("$dumpon"):
                if len(windows) >= len(names):
                    raise VcdError(f"{path} has more dumped windows than the {len(names)} expected")
                window = names[len(windows)]
                windows[window] = [now, None]
                value = {}
                since = {}
                step.clear()
                toggles = {key: [0] * width[key] for key in bits}
                high = {key: [0] * width[key] for key in bits}
                in_block = True
                continue
            if line.startswith("$dumpoff"):
                if window is not None:
                    settle()
                    close(now)
                    window = None
                in_block = True
                continue
            if line.startswith("$end"):
                if window is not None and in_block:
                    settle()
                in_block = False
                continue
            if head == "$" or window is None or not line.strip():
                continue

            # Take a value change, vectors padded to their width
            if head in "bB":
                text, key = line[1:].split()
                text = text.lower()
                if len(text) < width[key]:
                    text = ("0" if text[0] == "1" else text[0]) * (width[key] - len(text)) + text
                step[key] = text
            elif head in "rR":
                continue
            else:
                step[line[1:].strip()] = head

    if window is not None:
        raise VcdError(f"{path} ends inside the {window} window")
    missing = [name for name in names if name not in windows]
    if missing:
        raise VcdError(f"{path} has no {', '.join(missing)} window")
    return {name: (start, end, unit, activity) for name, (start, end, activity) in windows.items()}
