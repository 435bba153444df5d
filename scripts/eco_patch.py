"""Reader of the metal-only patches in flow/eco (format in flow/eco/README.rst)."""


def read_patch(path):
    """New nets in order, and the net that the patch finally gives each (instance, pin)."""
    new_nets = []
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                new_nets.append(words[1])
            elif words[0] == "connect" and len(words) == 4:
                pins[(words[1], words[2])] = words[3]
            else:
                raise ValueError("%s line %d is not understood: %s" % (path, number, line.strip()))
    if not pins:
        raise ValueError("%s connects no pin" % path)
    return new_nets, pins
