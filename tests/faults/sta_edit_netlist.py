# Deliberate test bug: detour one pin of a netlist through a buffer chain, rename one instance, or tie one pin
# to a constant

import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"


def statement_of(text, instance):
    """Start and end of the instance's statement in the netlist."""
    match = re.search(r"^\s*\S+\s+\\" + re.escape(instance) + r" \s*\(", text, re.M)
    if match is None:
        sys.exit(f"sta_edit_netlist: no instance {instance}")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def detour(text, instance, pin, count):
    start, end = statement_of(text, instance)
    statement = text[start:end]
    connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
    if connection is None:
        sys.exit(f"sta_edit_netlist: {instance} has no pin {pin}")
    source = connection.group(1).strip()

    # Chain the buffers from the old net to a new one on the pin
    nets = [source] + [f"fault_detour_net_{index}" for index in range(count)]
    # Declare the new wires right after the module's header, before any use, as Icarus needs
    wires = "".join(f"\n wire {net};" for net in nets[1:])
    lines = [f" {BUFFER} fault_detour_{index} (.A({nets[index]} ),\n    .Y({nets[index + 1]} ));" for index in range(count)]
    statement = statement[:connection.start(1)] + nets[-1] + " " + statement[connection.end(1):]
    closing = text.index("endmodule", end)
    header = text.index(";", [match.start() for match in re.finditer(r"^module\s", text[:start], re.M)][-1]) + 1
    return (text[:header] + wires + text[header:start] + statement + text[end:closing] + "\n".join(lines) + "\n"
            + text[closing:])


def rename(text, instance, name):
    start, end = statement_of(text, instance)
    return text[:start] + text[start:end].replace("\\" + instance + " ", "\\" + name + " ", 1) + text[end:]


def tie(text, instance, pin, value):
    start, end = statement_of(text, instance)
    statement = text[start:end]
    connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
    if connection is None:
        sys.exit(f"sta_edit_netlist: {instance} has no pin {pin}")
    statement = statement[:connection.start(1)] + f"1'b{value}" + statement[connection.end(1):]
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    actions = parser.add_subparsers(dest="action", required=True)
    chain = actions.add_parser("detour")
    chain.add_argument("instance")
    chain.add_argument("pin")
    chain.add_argument("count", type=int)
    renamed = actions.add_parser("rename")
    renamed.add_argument("instance")
    renamed.add_argument("name")
    tied = actions.add_parser("tie")
    tied.add_argument("instance")
    tied.add_argument("pin")
    tied.add_argument("value", choices=["0", "1"])
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    if options.action == "detour":
        text = detour(text, options.instance, options.pin, options.count)
        print(f"sta_edit_netlist: {options.instance}/{options.pin} now behind {options.count} x {BUFFER}")
    elif options.action == "tie":
        text = tie(text, options.instance, options.pin, options.value)
        print(f"sta_edit_netlist: {options.instance}/{options.pin} tied to {options.value}")
    else:
        text = rename(text, options.instance, options.name)
        print(f"sta_edit_netlist: {options.instance} renamed {options.name}")
    with open(options.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
