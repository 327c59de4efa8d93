import argparse
import collections
import decimal
import re
import sys
import traceback

MACRO_ITEMS = ("SIZE", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "FOREIGN")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE")
HEADER_ITEMS = ("BUSBITCHARS", "DIVIDERCHAR")
IGNORED_HEADER = ("VERSION", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
SHOWN = 40
NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


class LefError(Exception):
    pass


def number(token):
    return decimal.Decimal(token) if NUMBER.match(token) else token


def text(value):
    if isinstance(value, decimal.Decimal):
        return f"{value.normalize():f}"
    return str(value)


def words(values):
    return " ".join(text(value) for value in values)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as file:
            for line_number, line in enumerate(file, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.items.extend((token, line_number) for token in line.split())
        self.position = 0

    def peek(self, context):
        if self.position >= len(self.items):
            raise LefError(f"{self.path} ends inside {context}")
        return self.items[self.position]

    def take(self, context):
        item = self.peek(context)
        self.position += 1
        return item

    def done(self):
        return self.position >= len(self.items)

    # a statement up to its semicolon, numbers as decimals so that 108 and 108.000 compare equal
    def statement(self, context):
        values = []
        while True:
            token, _ = self.take(context)
            if token == ";":
                return tuple(number(value) for value in values)
            values.append(token)

    def end(self, name, context):
        token, line = self.take(context)
        if token != name:
            raise LefError(f"line {line}: {context} ends with END {token}")


def shape(statement, layer, line, context):
    keyword, values = statement[0], statement[1:]
    if layer is None:
        raise LefError(f"line {line}: {keyword} before any LAYER inside {context}")
    if not all(isinstance(value, decimal.Decimal) for value in values):
        raise LefError(f"line {line}: {words(statement)} inside {context} is not understood")
    if keyword == "RECT" and len(values) == 4:
        left, bottom, right, top = values
        return layer, "RECT", (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
    if keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return layer, "POLYGON", values
    raise LefError(f"line {line}: {words(statement)} inside {context} is not understood")


# LAYER, RECT and POLYGON statements up to the END of a PORT or OBS
def shapes(tokens, context):
    found = []
    layer = None
    while True:
        token, line = tokens.peek(context)
        if token == "END":
            tokens.take(context)
            return found
        statement = tokens.statement(context)
        if token == "LAYER" and len(statement) == 2:
            layer = statement[1]
        elif token in ("RECT", "POLYGON"):
            found.append(shape(statement, layer, line, context))
        else:
            raise LefError(f"line {line}: {words(statement)} inside {context} is not understood")


def read_pin(tokens, name):
    context = f"PIN {name}"
    pin = {"items": {}, "ports": []}
    while True:
        token, line = tokens.peek(context)
        if token == "END":
            tokens.take(context)
            tokens.end(name, context)
            return pin
        if token == "PORT":
            tokens.take(context)
            pin["ports"].append(shapes(tokens, f"a PORT of {context}"))
        elif token in PIN_ITEMS:
            if token in pin["items"]:
                raise LefError(f"line {line}: {token} twice inside {context}")
            pin["items"][token] = tokens.statement(context)[1:]
        else:
            raise LefError(f"line {line}: {token} inside {context} is not understood")


def read_macro(tokens, name):
    context = f"MACRO {name}"
    macro = {"name": name, "items": {}, "pins": {}, "obs": []}
    while True:
        token, line = tokens.peek(context)
        if token == "END":
            tokens.take(context)
            tokens.end(name, context)
            return macro
        if token == "PIN":
            tokens.take(context)
            pin_name, _ = tokens.take(context)
            if pin_name in macro["pins"]:
                raise LefError(f"line {line}: PIN {pin_name} twice inside {context}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif token == "OBS":
            tokens.take(context)
            macro["obs"].extend(shapes(tokens, f"the OBS of {context}"))
        elif token in MACRO_ITEMS:
            if token in macro["items"]:
                raise LefError(f"line {line}: {token} twice inside {context}")
            macro["items"][token] = tokens.statement(context)[1:]
        else:
            raise LefError(f"line {line}: {token} inside {context} is not understood")


def read_lef(path):
    tokens = Tokens(path)
    lef = {"header": {}, "macros": []}
    while not tokens.done():
        token, line = tokens.peek("the library")
        if token == "MACRO":
            tokens.take("the library")
            name, _ = tokens.take("the library")
            lef["macros"].append(read_macro(tokens, name))
        elif token == "UNITS":
            tokens.take("UNITS")
            while tokens.peek("UNITS")[0] != "END":
                statement = tokens.statement("UNITS")
                lef["header"][words(statement[:2])] = statement[2:]
            tokens.take("UNITS")
            tokens.end("UNITS", "UNITS")
        elif token == "END":
            tokens.take("the library")
            tokens.end("LIBRARY", "the library")
            if not tokens.done():
                raise LefError(f"line {tokens.peek('the library')[1]}: text after END LIBRARY")
        elif token in HEADER_ITEMS or token in IGNORED_HEADER:
            statement = tokens.statement("the library")
            if token in HEADER_ITEMS:
                lef["header"][token] = statement[1:]
        else:
            raise LefError(f"line {line}: {token} outside any MACRO is not understood")
    if len(lef["macros"]) != 1:
        raise LefError(f"{path} holds {len(lef['macros'])} macros, not one")
    return lef


def pin_shapes(pin):
    return collections.Counter(item for port in pin["ports"] for item in port)


def shape_text(item):
    layer, kind, values = item
    return f"{layer} {kind} {words(values)}"


def layers(items):
    return sorted({item[0] for item in items})


def summary(role, path, lef):
    macro = lef["macros"][0]
    pins = macro["pins"].values()
    shape_count = sum(sum(pin_shapes(pin).values()) for pin in pins)
    pin_layers = layers(item for pin in pins for item in pin_shapes(pin))
    uses = collections.Counter(words(pin["items"].get("USE", ("none",))).lower() for pin in pins)
    use_text = ", ".join(f"{count} {use}" for use, count in sorted(uses.items()))
    print(f"abstract: {role} {path}: MACRO {macro['name']}, SIZE {words(macro['items'].get('SIZE', ('absent',)))}")
    print(f"abstract: {role} pins: {len(macro['pins'])} ({use_text or 'none'}), "
          f"{shape_count} shapes on {' '.join(pin_layers) or 'no layer'}")
    print(f"abstract: {role} OBS: {len(macro['obs'])} shapes on {' '.join(layers(macro['obs'])) or 'no layer'}")


def set_difference(label, reference, abstract):
    differences = []
    for item in sorted(set(reference) - set(abstract)):
        differences.append(f"{label}{item} only in the reference")
    for item in sorted(set(abstract) - set(reference)):
        differences.append(f"{label}{item} only in the abstract")
    return differences


def compare(reference, abstract):
    differences = []
    for key in sorted(set(reference["header"]) | set(abstract["header"])):
        want = reference["header"].get(key)
        have = abstract["header"].get(key)
        if want != have:
            differences.append(f"{key} is {words(have) if have else 'absent'}, not {words(want) if want else 'absent'}")

    macro = abstract["macros"][0]
    golden = reference["macros"][0]
    if macro["name"] != golden["name"]:
        differences.append(f"MACRO {macro['name']}, not {golden['name']}")
    for item in MACRO_ITEMS:
        want = golden["items"].get(item)
        have = macro["items"].get(item)
        if want != have:
            differences.append(f"{item} is {words(have) if have else 'absent'}, not {words(want) if want else 'absent'}")

    differences += set_difference("pin ", golden["pins"], macro["pins"])
    for name in sorted(set(golden["pins"]) & set(macro["pins"])):
        want = golden["pins"][name]
        have = macro["pins"][name]
        for item in PIN_ITEMS:
            want_item = want["items"].get(item)
            have_item = have["items"].get(item)
            if want_item != have_item:
                differences.append(f"pin {name}: {item} is {words(have_item) if have_item else 'absent'}, "
                                   f"not {words(want_item) if want_item else 'absent'}")
        want_shapes = pin_shapes(want)
        have_shapes = pin_shapes(have)
        for item in sorted((want_shapes - have_shapes).elements(), key=shape_text):
            differences.append(f"pin {name}: {shape_text(item)} only in the reference")
        for item in sorted((have_shapes - want_shapes).elements(), key=shape_text):
            differences.append(f"pin {name}: {shape_text(item)} only in the abstract")
        if want_shapes == have_shapes:
            if sorted(map(sorted, want["ports"])) != sorted(map(sorted, have["ports"])):
                differences.append(f"pin {name}: its shapes are grouped into other PORTs")

    golden_pin_layers = layers(item for pin in golden["pins"].values() for item in pin_shapes(pin))
    pin_layers = layers(item for pin in macro["pins"].values() for item in pin_shapes(pin))
    differences += set_difference("pin layers: ", golden_pin_layers, pin_layers)
    differences += set_difference("OBS layers: ", layers(golden["obs"]), layers(macro["obs"]))
    return differences


# An empty pin list, or a pin without shapes, would let an abstract match a reference that is just as broken.
def complete(role, lef):
    macro = lef["macros"][0]
    problems = []
    if not macro["pins"]:
        problems.append(f"{role} MACRO {macro['name']} has no pins")
    for name, pin in sorted(macro["pins"].items()):
        if not pin_shapes(pin):
            problems.append(f"{role} pin {name} has no shapes")
    if "SIZE" not in macro["items"]:
        problems.append(f"{role} MACRO {macro['name']} has no SIZE")
    return problems


def main():
    parser = argparse.ArgumentParser(description="compare a LEF abstract with the reference revision's")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    failures = []
    files = {}
    for role, path in (("reference", arguments.reference), ("abstract", arguments.abstract)):
        try:
            files[role] = read_lef(path)
        except OSError as error:
            failures.append(f"cannot read the {role} {path}: {error.strerror}")
        except (LefError, ValueError, ArithmeticError) as error:
            failures.append(f"{role} {path}: {error}")
    for role, lef in files.items():
        summary(role, getattr(arguments, role), lef)
        failures += complete(role, lef)

    if len(files) == 2:
        print("abstract: compared UNITS, BUSBITCHARS, DIVIDERCHAR, MACRO name, "
              + ", ".join(MACRO_ITEMS) + ", pin names, " + ", ".join(PIN_ITEMS)
              + ", pin shapes exactly, pin layers, OBS layers")
        differences = compare(files["reference"], files["abstract"])
        failures += differences
        print(f"abstract: {len(differences)} {'difference' if len(differences) == 1 else 'differences'}")

    for failure in failures[:SHOWN]:
        print(f"abstract: {failure}")
    if len(failures) > SHOWN:
        print(f"abstract: and {len(failures) - SHOWN} more")
    if failures:
        print(f"abstract FAIL: {arguments.abstract} against {arguments.reference}, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1
    macro = files["abstract"]["macros"][0]
    shape_count = sum(sum(pin_shapes(pin).values()) for pin in macro["pins"].values())
    print(f"abstract PASS: {arguments.abstract} matches {arguments.reference} in outline, "
          f"{len(macro['pins'])} pins with {shape_count} shapes, and {len(layers(macro['obs']))} OBS layers")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("abstract FAIL")
        status = 1
    sys.exit(status)
