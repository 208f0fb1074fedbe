# Flat gate-level netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()
    if position != len(text):
        raise ValueError(f"netlist: cannot read text at offset {position}")


def plain(name):
    """Escaped names lose the backslash, so that both spellings match."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        with open(path) as handle:
            self._parse(list(tokens(handle.read())))

    # Parse one flat module
    def _parse(self, words):
        index = 0

        def take():
            nonlocal index
            index += 1
            return words[index - 1]

        def expect(word):
            got = take()
            if got != word:
                raise ValueError(f"netlist: expected {word!r}, found {got!r} near word {index}")

        def bit():
            name = plain(take())
            if index < len(words) and words[index] == "[":
                take()
                number = take()
                expect("]")
                return f"{name}[{number}]"
            return name

        def expression():
            if words[index] == "{":
                take()
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            if re.match(r"\d", words[index]):
                return [take()]
            return [bit()]

        expect("module")
        self.name = plain(take())
        while take() != ";":
            pass

        while index < len(words):
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if words[index] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    name = plain(take())
                    if word != "wire":
                        self.ports[name] = word
                        self.widths[name] = width
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                self.assigns.extend(zip(left, right))
            else:
                instance = Instance(word, plain(take()))
                expect("(")
                while words[index] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    instance.pins[pin] = expression() if words[index] != ")" else []
                    expect(")")
                    if words[index] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances.append(instance)

    def port_bits(self, name):
        width = self.widths[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{number}]" for number in range(low, high + step, step)]


def _instance_span(text, name):
    """Start and end of an instance's text, found by its name."""
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\\?" + re.escape(name) + r"[ \t]*\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"netlist: {len(matches)} instances named {name}")
    end = text.index(");", matches[0].end())
    return matches[0].start(), end + 2


def pin_text(text, name, pin):
    """The text connected to a pin of an instance."""
    start, end = _instance_span(text, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(.*?)\s*\)\s*[,)]", re.DOTALL).search(text, start, end)
    if not match:
        raise ValueError(f"netlist: {name} has no pin {pin}")
    return match.group(1)


def set_pin_text(text, name, pin, value):
    """The netlist text with a pin of an instance connected to another net."""
    start, end = _instance_span(text, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(.*?)\s*\)\s*[,)]", re.DOTALL).search(text, start, end)
    if not match:
        raise ValueError(f"netlist: {name} has no pin {pin}")
    if not value.endswith(" ") and value.startswith("\\"):
        value += " "
    return text[:match.start(1)] + value + text[match.end(1):]
