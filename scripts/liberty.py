# Liberty reader for the checks

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if stream[position] != "(":
            raise ValueError(f"Liberty statement {name} has neither a value nor arguments")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table(group):
    """Values of a timing table as rows, and its index lists."""
    rows = [numbers([argument]) for argument in group.complex["values"][0]]
    indices = {key: numbers(group.complex[key][0]) for key in ("index_1", "index_2") if key in group.complex}
    return rows, indices
