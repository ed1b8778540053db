def write(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):08x}\n")
        limit = 1 << 4 * digits
        for value in values:
            if not 0 <= value < limit:
                raise ValueError(f"{value:#x} does not fit {digits} hex digits")
            handle.write(f"{value:0{digits}x}\n")


def read(path):
    with open(path) as handle:
        lines = handle.read().split()
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if len(values) != count:
        raise ValueError(f"{path}: header says {count} lines, file has {len(values)}")
    return values
