"""Record of the spares that an ECO uses: instance, island, pin and net, tab-separated, one row a pin."""


class BadRecord(Exception):
    pass


def read_record(path):
    """{instance: {"island": island, "pins": {pin: net}}} in the order of the record."""
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) != 4 or not all(fields) or any(len(field.split()) != 1 for field in fields):
                raise BadRecord(f"{path}:{number}: not a row of instance, island, pin and net: {line.strip()}")
            instance, island, pin, net = fields
            entry = used.setdefault(instance, {"island": island, "pins": {}})
            if entry["island"] != island:
                raise BadRecord(f"{path}:{number}: {instance} is in island {entry['island']} on an earlier row")
            if pin in entry["pins"]:
                raise BadRecord(f"{path}:{number}: {instance}/{pin} is on an earlier row")
            entry["pins"][pin] = net
    if not used:
        raise BadRecord(f"{path} records no used spare")
    return used


def unescape(name):
    """DEF and Verilog names with their escapes removed, as the record gives them."""
    return name.replace("\\", "")
