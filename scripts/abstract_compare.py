#!/usr/bin/env python3
"""Abstract LEF against a reference release"""

import argparse
import decimal
import sys

CHECK = "check-abstract"
SHOWN = 20

# Statements read and left uncompared, by section
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                   "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_SKIPPED = {"FOREIGN", "SOURCE", "EEQ", "SITE", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "MUSTJOIN", "PROPERTY", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
PORT_SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


class LefError(Exception):
    pass


def number(text):
    """A coordinate as text without trailing zeros, so that 0.5, 0.50 and .5 agree."""
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        return text
    if not value.is_finite():
        return text
    return format(value.normalize(), "f")


class Statements:
    """Statements of a LEF file as word lists. Blocks open without a
    semicolon, and whether END carries a name depends on the block."""

    OPENERS = {"library": {"MACRO": 2, "UNITS": 1, "PROPERTYDEFINITIONS": 1},
               "macro": {"PIN": 2, "OBS": 1}, "pin": {"PORT": 1}}
    BARE_END = {"port", "obs"}

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.words = []
        for line_number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, line_number) for word in line.split()]
        self.index = 0

    def next(self, section):
        """The next statement and its line, or None at the end of the file."""
        if self.index >= len(self.words):
            return None, None
        word, line = self.words[self.index]
        count = self.OPENERS.get(section, {}).get(word)
        if word == "END":
            count = 1 if section in self.BARE_END else 2
        if count:
            statement = [entry[0] for entry in self.words[self.index:self.index + count]]
            if len(statement) < count or ";" in statement:
                raise LefError(f"{self.path} line {line}: {' '.join(statement)} not understood")
            self.index += count
            return statement, line
        statement = []
        while self.index < len(self.words) and self.words[self.index][0] != ";":
            statement.append(self.words[self.index][0])
            self.index += 1
        if self.index >= len(self.words):
            raise LefError(f"{self.path} line {line}: statement without a semicolon at the end of the file")
        self.index += 1
        if not statement:
            raise LefError(f"{self.path} line {line}: empty statement")
        return statement, line


def read_lef(path):
    """Macros of a LEF file: class, size, origin, symmetry and pins with their ports."""
    macros = {}
    macro = pin = port = pin_name = layer = None
    section = "library"
    reader = Statements(path)
    while True:
        words, line = reader.next(section)
        if words is None:
            break
        keyword = words[0]
        where = f"{path} line {line}"
        if section == "library":
            if keyword == "MACRO":
                name = words[1]
                if name in macros:
                    raise LefError(f"{where}: macro {name} appears twice")
                macro = {"name": name, "CLASS": None, "SIZE": None, "ORIGIN": None, "SYMMETRY": None,
                         "pins": {}, "obstructions": 0}
                macros[name] = macro
                section = "macro"
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                section = keyword.lower()
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                section = "done"
            elif keyword not in LIBRARY_SKIPPED:
                raise LefError(f"{where}: {keyword} not understood outside a macro")
        elif section in ("units", "propertydefinitions"):
            if keyword == "END":
                section = "library"
        elif section == "macro":
            if keyword in ("CLASS", "SYMMETRY"):
                macro[keyword] = " ".join(words[1:])
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE not understood: {' '.join(words)}")
                macro["SIZE"] = f"{number(words[1])} BY {number(words[3])}"
            elif keyword == "ORIGIN":
                macro["ORIGIN"] = " ".join(number(word) for word in words[1:])
            elif keyword == "PIN":
                pin_name = words[1]
                if pin_name in macro["pins"]:
                    raise LefError(f"{where}: pin {pin_name} appears twice")
                pin = {"DIRECTION": None, "USE": None, "ports": []}
                macro["pins"][pin_name] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} inside macro {macro['name']}")
                section = "library"
            elif keyword not in MACRO_SKIPPED:
                raise LefError(f"{where}: {keyword} not understood in macro {macro['name']}")
        elif section == "pin":
            if keyword in ("DIRECTION", "USE"):
                pin[keyword] = " ".join(words[1:])
            elif keyword == "PORT":
                port = []
                pin["ports"].append(port)
                layer = None
                section = "port"
            elif keyword == "END":
                if words[1:] != [pin_name]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} inside pin {pin_name}")
                section = "macro"
            elif keyword not in PIN_SKIPPED and not keyword.startswith("ANTENNA"):
                raise LefError(f"{where}: {keyword} not understood in pin {pin_name}")
        elif section == "port":
            if keyword == "LAYER":
                layer = " ".join(words[1:])
            elif keyword in PORT_SHAPES:
                if keyword != "VIA" and layer is None:
                    raise LefError(f"{where}: {keyword} before any LAYER in pin {pin_name}")
                port.append(("" if keyword == "VIA" else layer, keyword,
                             " ".join(number(word) for word in words[1:])))
            elif keyword in ("CLASS", "WIDTH"):
                port.append((layer or "", keyword, " ".join(number(word) for word in words[1:])))
            elif keyword == "END":
                section = "pin"
            else:
                raise LefError(f"{where}: {keyword} not understood in a port of pin {pin_name}")
        elif section == "obs":
            if keyword == "END":
                section = "macro"
            else:
                macro["obstructions"] += 1
    if section not in ("library", "done"):
        raise LefError(f"{path} ends inside a {section} section")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, one was expected")
    macro = next(iter(macros.values()))
    if macro["CLASS"] is None or macro["SIZE"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no CLASS or no SIZE")
    return macro


def shape_text(shape):
    layer, keyword, coordinates = shape
    return f"{layer} {keyword} {coordinates}" if layer else f"{keyword} {coordinates}"


def compare(reference, candidate):
    """Differences of the candidate from the reference, as text lines."""
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"macro {candidate['name']}, reference {reference['name']}")
    for keyword in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
        if reference[keyword] != candidate[keyword]:
            differences.append(f"{keyword} {candidate[keyword]}, reference {reference[keyword]}")

    # Pins missing on either side
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        differences.append(f"pin {name} is missing from the candidate")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the reference")

    # Attributes and port shapes of each common pin
    shapes = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        old, new = reference["pins"][name], candidate["pins"][name]
        for keyword in ("DIRECTION", "USE"):
            if old[keyword] != new[keyword]:
                differences.append(f"pin {name}: {keyword} {new[keyword]}, reference {old[keyword]}")
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"pin {name}: {len(new['ports'])} ports, reference {len(old['ports'])}")
        old_shapes = sorted(shape for port in old["ports"] for shape in port)
        new_shapes = sorted(shape for port in new["ports"] for shape in port)
        shapes += len(old_shapes)
        remaining = list(new_shapes)
        for shape in old_shapes:
            if shape in remaining:
                remaining.remove(shape)
            else:
                differences.append(f"pin {name}: {shape_text(shape)} is missing from the candidate")
        for shape in remaining:
            differences.append(f"pin {name}: {shape_text(shape)} is not in the reference")
    return differences, shapes


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with a reference release's")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            macros[role] = read_lef(path)
        except LefError as error:
            print(f"abstract: {error}")
            print(f"{CHECK}: FAIL")
            return 1
        macro = macros[role]
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"abstract: {role} {path}: macro {macro['name']}, {macro['CLASS']}, SIZE {macro['SIZE']}, "
              f"{len(macro['pins'])} pins, {shapes} port shapes, {macro['obstructions']} obstruction statements")
        if not macro["pins"]:
            print(f"abstract: {path} has no pins")
            print(f"{CHECK}: FAIL")
            return 1

    # Compare them
    differences, shapes = compare(macros["reference"], macros["candidate"])
    common = len(set(macros["reference"]["pins"]) & set(macros["candidate"]["pins"]))
    print(f"abstract: compared CLASS, SIZE, ORIGIN, SYMMETRY, {common} pins and {shapes} reference port shapes")
    print("abstract: obstructions (OBS) are not compared")
    for difference in differences[:SHOWN]:
        print(f"abstract: {difference}")
    if differences:
        print(f"abstract: {len(differences)} difference{'s' if len(differences) > 1 else ''}, "
              f"the first {min(len(differences), SHOWN)} shown")
        print(f"{CHECK}: FAIL")
        return 1
    print("abstract: no differences")
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"abstract: stopped on {error!r}")
        print(f"{CHECK}: FAIL")
        sys.exit(1)
