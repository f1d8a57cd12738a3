"""DEF COMPONENTS statements"""


class DefError(Exception):
    pass


def component_statements(lines, path, declared):
    """Yield the words and first line of each statement in COMPONENTS.

    The lines are numbered lines that follow the COMPONENTS header, and the
    count of statements must equal the header's.
    """
    found = 0
    statement = []
    start = 0
    for line_number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if statement:
                raise DefError(f"{path} line {start}: component has no closing ';'")
            if words[1:] != ["COMPONENTS"]:
                raise DefError(f"{path} line {line_number}: '{line.strip()}' inside COMPONENTS")
            break
        if not statement:
            start = line_number
            if words[0] != "-":
                raise DefError(f"{path} line {line_number}: '{line.strip()}' does not begin a component")
        elif words[0] == "-":
            raise DefError(f"{path} line {start}: component has no closing ';'")
        statement.extend(words)

        # Split off whole statements
        while ";" in statement:
            end = statement.index(";")
            yield statement[:end], start
            found += 1
            statement = statement[end + 1:]
            start = line_number
    else:
        raise DefError(f"{path} ends inside COMPONENTS")
    if found != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} components but lists {found}")
