#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# UNITS AND EXCEPTIONS
UNITS = (("u_burst_buffer", "burst_buffer"), ("u_trellis_detector", "trellis_detector"))
EXCEPTED = {"u_bb": {"capture_data", "read_pending"}, "u_mb": {"capture", "read_pending"}}
EXCEPTED_ANYWHERE = {"test_register"}

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "integer", "genvar",
    "parameter", "localparam", "assign", "always", "always_ff", "always_comb", "always_latch", "initial",
    "final", "begin", "end", "if", "else", "case", "casez", "casex", "endcase", "default", "for", "generate",
    "endgenerate", "function", "endfunction", "task", "endtask", "signed", "unsigned", "posedge", "negedge",
    "or", "and", "not", "while", "repeat", "forever", "fork", "join", "bit", "int", "typedef", "enum",
}
ALWAYS = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*|"
                   r"<=|>=|===|!==|==|!=|&&|\|\||<<<|>>>|<<|>>|\+:|-:|\*\*|\S)")


class ParseError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def literal(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        return str(int(match.group(3).replace("_", ""), base))
    return token.replace("_", "") if token[0].isdigit() else token


def evaluate(tokens, parameters):
    text = " ".join(literal(token) for token in tokens)
    text = text.replace("/", "//").replace("////", "//")
    try:
        return int(eval(text, {"__builtins__": {}}, dict(parameters)))
    except Exception as error:
        raise ParseError("cannot evaluate '%s' (%s)" % (" ".join(tokens), error))


# MODULE PARSER
class Scope:
    def __init__(self, kind, label, variable=None, first=None, last=None, parent=None):
        self.kind = kind            # module, for, if, block
        self.label = label
        self.variable = variable
        self.first = first
        self.last = last
        self.parent = parent
        self.declarations = {}      # name -> unpacked dimensions
        self.assigned = set()       # (name, scope) written at a clock edge
        self.register_names = set()
        self.instances = []         # (module, instance)
        self.children = []

    def chain(self):
        scopes = []
        scope = self
        while scope is not None:
            scopes.append(scope)
            scope = scope.parent
        return list(reversed(scopes))


class Module:
    def __init__(self, name, tokens):
        self.name = name
        self.tokens = tokens
        self.position = 0
        self.parameters = {}
        self.top = Scope("module", name)

    # tokens
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError("%s: unexpected end of module" % self.name)
        if expected is not None and token != expected:
            raise ParseError("%s: expected '%s', found '%s'" % (self.name, expected, token))
        self.position += 1
        return token

    def group(self, opening, closing):
        start = self.position
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
        return self.tokens[start + 1:self.position - 1]

    def until_semicolon(self):
        start = self.position
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return self.tokens[start:self.position - 1]

    def skip_to(self, closing):
        while self.take() != closing:
            pass

    # header
    def parse(self):
        if self.peek() == "#":
            self.take()
            self.parameter_list(self.group("(", ")"))
        if self.peek() == "(":
            self.port_list(self.group("(", ")"))
        self.take(";")
        self.items(self.top, top_level=True)
        return self

    def parameter_list(self, tokens):
        for part in split_commas(tokens):
            part = [token for token in part if token not in ("parameter", "integer", "signed")]
            part = strip_ranges(part)
            if "=" in part:
                index = part.index("=")
                self.parameters[part[index - 1]] = evaluate(part[index + 1:], self.parameters)

    def port_list(self, tokens):
        for part in split_commas(tokens):
            if "reg" in part or "logic" in part:
                names = [token for token in strip_ranges(part) if re.fullmatch(r"[A-Za-z_]\w*", token)
                         and token not in KEYWORDS]
                if names:
                    self.top.declarations[names[-1]] = []

    # module items
    def items(self, scope, top_level=False):
        while True:
            token = self.peek()
            if token is None:
                if top_level:
                    return
                raise ParseError("%s: unclosed generate block" % self.name)
            if token == "endmodule":
                if not top_level:
                    raise ParseError("%s: endmodule inside a generate block" % self.name)
                self.take()
                return
            if token == "end":
                self.take()
                if top_level:
                    raise ParseError("%s: 'end' outside a block" % self.name)
                return
            self.item(scope)

    def item(self, scope):
        token = self.take()
        if token in ("generate", "endgenerate"):
            return
        if token in ALWAYS:
            self.always(scope, token)
        elif token in ("function", "task"):
            self.skip_to("end" + token)
        elif token in ("localparam", "parameter"):
            part = strip_ranges([t for t in self.until_semicolon() if t not in ("integer", "signed")])
            for assignment in split_commas(part):
                if "=" in assignment:
                    index = assignment.index("=")
                    try:
                        self.parameters[assignment[index - 1]] = evaluate(assignment[index + 1:], self.parameters)
                    except ParseError:
                        pass
        elif token in ("reg", "logic"):
            self.declaration(scope, self.until_semicolon())
        elif token in ("input", "output", "inout"):
            tokens = self.until_semicolon()
            if "reg" in tokens or "logic" in tokens:
                self.declaration(scope, [t for t in tokens if t not in ("reg", "logic", "wire")])
        elif token == "for":
            self.generate_for(scope)
        elif token == "if":
            self.generate_if(scope)
        elif token == "begin":
            label = self.label()
            child = Scope("block", label, parent=scope)
            scope.children.append(child)
            self.items(child)
        elif token in ("case", "casez", "casex"):
            raise ParseError("%s: case generate is not handled" % self.name)
        elif re.fullmatch(r"[A-Za-z_]\w*", token) and token not in KEYWORDS and \
                (self.peek() == "#" or (re.fullmatch(r"[A-Za-z_]\w*", self.peek() or "") and self.peek(1) == "(")):
            if self.peek() == "#":
                self.take()
                self.group("(", ")")
            instance = self.take()
            if self.peek() != "(":
                raise ParseError("%s: instance array %s is not handled" % (self.name, instance))
            self.group("(", ")")
            self.take(";")
            scope.instances.append((token, instance))
        else:
            self.until_semicolon()

    def label(self):
        if self.peek() == ":":
            self.take()
            return self.take()
        return None

    def declaration(self, scope, tokens):
        tokens = [token for token in tokens if token not in ("signed", "unsigned")]
        while tokens and tokens[0] == "[":
            depth = 0
            while True:
                token = tokens.pop(0)
                depth += token == "["
                depth -= token == "]"
                if depth == 0:
                    break
        for part in split_commas(tokens):
            if "=" in part:
                part = part[:part.index("=")]
            name = part[0]
            dimensions = []
            index = 1
            while index < len(part) and part[index] == "[":
                close = matching(part, index)
                inner = part[index + 1:close]
                if ":" not in inner:
                    raise ParseError("%s: dimension of %s is not a range" % (self.name, name))
                colon = inner.index(":")
                dimensions.append((evaluate(inner[:colon], self.parameters), evaluate(inner[colon + 1:],
                                                                                     self.parameters)))
                index = close + 1
            scope.declarations[name] = dimensions

    def generate_for(self, scope):
        header = self.group("(", ")")
        parts = split_on(header, ";")
        if len(parts) != 3 or "=" not in parts[0]:
            raise ParseError("%s: generate loop header %s" % (self.name, " ".join(header)))
        variable = parts[0][parts[0].index("=") - 1]
        first = evaluate(parts[0][parts[0].index("=") + 1:], self.parameters)
        condition = parts[1]
        if len(condition) < 3 or condition[0] != variable or condition[1] not in ("<", "<="):
            raise ParseError("%s: generate loop condition %s" % (self.name, " ".join(condition)))
        last = evaluate(condition[2:], self.parameters) - (1 if condition[1] == "<" else 0)
        if " ".join(parts[2]) not in ("%s = %s + 1" % (variable, variable), "%s ++" % variable):
            raise ParseError("%s: generate loop step %s" % (self.name, " ".join(parts[2])))
        self.take("begin")
        label = self.label()
        if label is None:
            raise ParseError("%s: generate loop without a label" % self.name)
        child = Scope("for", label, variable, first, last, scope)
        scope.children.append(child)
        self.items(child)

    def generate_if(self, scope):
        self.group("(", ")")
        self.conditional_body(scope)
        while self.peek() == "else":
            self.take()
            if self.peek() == "if":
                self.take()
                self.group("(", ")")
            self.conditional_body(scope)

    def conditional_body(self, scope):
        if self.peek() == "begin":
            self.take()
            child = Scope("if", self.label(), parent=scope)
            scope.children.append(child)
            self.items(child)
        else:
            child = Scope("if", None, parent=scope)
            scope.children.append(child)
            self.item(child)

    # procedural blocks
    def always(self, scope, keyword):
        edge = False
        if self.peek() == "@":
            self.take()
            if self.peek() == "(":
                control = self.group("(", ")")
                edge = "posedge" in control or "negedge" in control
            else:
                self.take()
        assigned = set()
        self.statement(assigned)
        if keyword in ("always", "always_ff") and edge:
            scope.assigned |= {(name, scope) for name in assigned}

    def statement(self, assigned):
        token = self.peek()
        if token == "begin":
            self.take()
            self.label()
            while self.peek() != "end":
                self.statement(assigned)
            self.take("end")
            self.label()
        elif token == "if":
            self.take()
            self.group("(", ")")
            self.statement(assigned)
            if self.peek() == "else":
                self.take()
                self.statement(assigned)
        elif token in ("case", "casez", "casex", "unique", "priority"):
            if token in ("unique", "priority"):
                self.take()
            self.take()
            self.group("(", ")")
            while self.peek() != "endcase":
                while self.peek() != ":":
                    if self.peek() in ("(", "{", "["):
                        self.group(self.peek(), {"(": ")", "{": "}", "[": "]"}[self.peek()])
                    else:
                        self.take()
                self.take(":")
                self.statement(assigned)
            self.take("endcase")
        elif token in ("for", "while", "repeat"):
            self.take()
            self.group("(", ")")
            self.statement(assigned)
        elif token == "forever":
            self.take()
            self.statement(assigned)
        elif token in ("@", "#"):
            self.take()
            if self.peek() == "(":
                self.group("(", ")")
            else:
                self.take()
            self.statement(assigned)
        elif token == ";":
            self.take()
        else:
            tokens = self.until_semicolon()
            depth = 0
            for index, part in enumerate(tokens):
                if part in "([{":
                    depth += 1
                elif part in ")]}":
                    depth -= 1
                elif part == "<=" and depth == 0:
                    target = tokens[:index]
                    if target and target[0] == "{":
                        assigned |= {t for t in target if re.fullmatch(r"[A-Za-z_]\w*", t) and t not in KEYWORDS}
                    elif target:
                        assigned.add(target[0])
                    break


def matching(tokens, index):
    pairs = {"[": "]", "(": ")", "{": "}"}
    opening = tokens[index]
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == opening:
            depth += 1
        elif tokens[position] == pairs[opening]:
            depth -= 1
            if depth == 0:
                return position
    raise ParseError("unbalanced %s" % opening)


def split_on(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def split_commas(tokens):
    return [part for part in split_on(tokens, ",") if part]


def strip_ranges(tokens):
    result = []
    depth = 0
    for token in tokens:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth == 0:
            result.append(token)
    return result


def read_modules(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                end = index + 1
                while tokens[end] != "endmodule":
                    end += 1
                name = tokens[index + 1]
                modules[name] = (tokens[index + 2:end + 1], path)
                index = end + 1
            else:
                index += 1
    return modules


def reachable(modules, tops):
    """Modules below the units, found from their instance statements alone."""
    names = set()
    pending = [top for top in tops if top in modules]
    while pending:
        name = pending.pop()
        if name in names:
            continue
        names.add(name)
        tokens = modules[name][0]
        for index in range(len(tokens) - 2):
            if tokens[index] in modules and (tokens[index + 1] == "#" or tokens[index + 2] == "("):
                pending.append(tokens[index])
    return sorted(names)


# REGISTER LIST
def resolve(scope, name):
    while scope is not None:
        if name in scope.declarations:
            return scope
        scope = scope.parent
    return None


def mark_registers(scope):
    for name, where in scope.assigned:
        owner = resolve(where, name)
        if owner is None:
            raise ParseError("register %s is assigned but not declared as a variable" % name)
        owner.register_names.add(name)
    for child in scope.children:
        mark_registers(child)


def expansions(scope):
    """Path suffixes of a generate scope, from the module down: one per loop index."""
    suffixes = [""]
    for level in scope.chain()[1:]:
        if level.kind == "for":
            suffixes = ["%s%s[%d]." % (suffix, level.label, index) for suffix in suffixes
                        for index in range(level.first, level.last + 1)]
        elif level.label is not None:
            suffixes = ["%s%s." % (suffix, level.label) for suffix in suffixes]
        else:
            return None
    return suffixes


def elements(dimensions):
    if not dimensions:
        return [""]
    low, high = dimensions[0]
    step = 1 if high >= low else -1
    return ["[%d]%s" % (index, rest) for index in range(low, high + step, step) for rest in elements(dimensions[1:])]


def walk(modules, parsed, module_name, path, instance, registers, excepted):
    if module_name not in parsed:
        return
    module = parsed[module_name]
    scopes = [module.top]
    while scopes:
        scope = scopes.pop()
        scopes.extend(scope.children)
        names = scope.register_names
        suffixes = expansions(scope)
        if names and (suffixes is None or scope.kind == "if"):
            raise ParseError("%s: registers %s lie in a conditional generate block" % (module_name, sorted(names)))
        for name in sorted(names):
            skip = name in EXCEPTED_ANYWHERE or any(instance.startswith(prefix) and name in excepted_names
                                                    for prefix, excepted_names in EXCEPTED.items())
            for suffix in suffixes:
                for element in elements(scope.declarations[name]):
                    full = "%s.%s%s%s" % (path, suffix, name, element)
                    (excepted if skip else registers).append(full)
        for child_module, child_instance in scope.instances:
            for suffix in (suffixes or []):
                walk(modules, parsed, child_module, "%s.%s%s" % (path, suffix, child_instance), child_instance,
                     registers, excepted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_modules(args.files)
        parsed = {}
        for name in reachable(modules, [module_name for _, module_name in UNITS]):
            parsed[name] = Module(name, modules[name][0]).parse()
            mark_registers(parsed[name].top)
        registers = []
        excepted = []
        for instance, module_name in UNITS:
            if module_name not in parsed:
                raise ParseError("no module %s in the files" % module_name)
            walk(modules, parsed, module_name, instance, instance, registers, excepted)
    except ParseError as error:
        print("state_registers: %s" % error, file=sys.stderr)
        return 1

    lines = ["  task automatic record_state(ref string values [$], ref string names [$], ref int bits);",
             "    values.delete();",
             "    names.delete();",
             "    bits = 0;"]
    for register in registers:
        lines.append('    values.push_back($sformatf("%%b", dut.%s));' % register)
        lines.append('    names.push_back("%s");' % register)
        lines.append("    bits += $bits(dut.%s);" % register)
    lines.append("  endtask")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("state_registers: %d registers listed, %d excepted" % (len(registers), len(excepted)))
    for register in excepted:
        print("state_registers: excepted %s" % register)
    return 0


if __name__ == "__main__":
    sys.exit(main())
