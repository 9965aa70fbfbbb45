"""Generated blocks inside a reStructuredText document, between two comment lines:

.. generated NAME begin
...
.. generated NAME end
"""


class BlockError(Exception):
    pass


def _bounds(lines, path, name):
    begin = f".. generated {name} begin"
    end = f".. generated {name} end"
    starts = [k for k, line in enumerate(lines) if line.rstrip() == begin]
    stops = [k for k, line in enumerate(lines) if line.rstrip() == end]
    if len(starts) != 1 or len(stops) != 1 or stops[0] < starts[0]:
        raise BlockError(f"{path} needs exactly one '{begin}' line followed by one '{end}' line")
    return starts[0], stops[0]


def read(path, name):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start, stop = _bounds(lines, path, name)
    return lines[start + 1:stop]


def replace(path, name, block):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start, stop = _bounds(lines, path, name)
    lines[start + 1:stop] = [""] + block + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
