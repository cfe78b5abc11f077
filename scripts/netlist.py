import re

from layout import open_text

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = ""
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.constants = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def bits(netlist, words, constants=False):
    """Expands one connection (net, bit, range, constant or concatenation) into bit names, most significant first.
    With constants, a constant bit is named const0 or const1, else const."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", word):
            size = int(word.split("'")[0])
            if constants:
                value = constant_bits(word)
                result.extend(f"const{bit}" for bit in value.rjust(size, "0")[-size:])
            else:
                result.extend(["const"] * size)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            high = int(words[index + 2])
            if words[index + 3] == ":":
                low = int(words[index + 4])
                step = -1 if high >= low else 1
                result.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                result.append(f"{word}[{high}]")
                index += 4
            continue
        if word in netlist.widths:
            high, low = netlist.widths[word]
            step = -1 if high >= low else 1
            result.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            result.append(word)
        index += 1
    return result


def constant_bits(word):
    size, literal = word.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[literal[0].lower()]
    digits = literal[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(f"constant {word} has unknown bits")
    return format(int(digits, base), "b")


def read_verilog(path, top=None, constants=False):
    netlist = Netlist()
    with open_text(path) as source:
        words = list(tokens(source.read()))
    modules = [i for i, w in enumerate(words) if w == "module"]
    if not modules:
        raise ValueError(f"{path} holds no module")
    starts = {words[i + 1]: i for i in modules}
    start = starts.get(top, modules[-1]) if top else modules[-1]
    if top and top not in starts:
        raise ValueError(f"{path} has no module {top}")
    netlist.top = words[start + 1]
    index = words.index(";", start) + 1

    while index < len(words) and words[index] != "endmodule":
        word = words[index]
        end = words.index(";", index)
        statement = words[index:end]
        if word in ("input", "output", "inout", "wire"):
            names = statement[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    netlist.widths[name] = width
                if word != "wire":
                    netlist.ports[name] = word
        elif word == "assign":
            equal = statement.index("=")
            left = bits(netlist, statement[1:equal], constants)
            right = bits(netlist, statement[equal + 1:], constants)
            for target, source in zip(left, right):
                if source.startswith("const"):
                    if constants:
                        netlist.constants[target] = source[5:]
                elif target != source:
                    netlist.alias[source] = target
        elif len(statement) > 2:
            instance = Instance(statement[1], statement[0])
            position = 2
            if statement[position] == "#":
                depth = 0
                while True:
                    depth += statement[position] == "("
                    depth -= statement[position] == ")"
                    position += 1
                    if depth == 0 and statement[position - 1] == ")":
                        break
                instance.name = statement[position]
                position += 1
            position += 1
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    close = position + 2
                    while True:
                        depth += statement[close] == "("
                        depth -= statement[close] == ")"
                        if depth == 0:
                            break
                        close += 1
                    instance.pins[pin] = bits(netlist, statement[position + 3:close], constants)
                    position = close + 1
                else:
                    position += 1
            netlist.instances[instance.name] = instance
        index = end + 1

    for instance in netlist.instances.values():
        for pin, nets in instance.pins.items():
            instance.pins[pin] = [netlist.net(n) for n in nets]
    return netlist


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
