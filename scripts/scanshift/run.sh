#!/usr/bin/env bash
set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/../.."

usage="usage: $0 NAME NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS]..."
seed=${SEED:-1}

fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "SCANSHIFT FAIL"
    exit 1
}

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

# ARGUMENTS
# A hardened partition comes as a pair of its netlist and its own chain
# listing, which the design's listing names by instance and chain number.
[ $# -ge 3 ] && [ $(( ($# - 3) % 2 )) -eq 0 ] || fail "$usage"
name=$1
netlist=$(absolute "$2")
chains=$(absolute "$3")
partitions=()
partition_netlists=()
for ((argument = 4; argument < $#; argument += 2)); do
    partition_netlist=$(absolute "${!argument}")
    next=$((argument + 1))
    partition_chains=$(absolute "${!next}")
    partitions+=("$partition_netlist" "$partition_chains")
    partition_netlists+=("$partition_netlist")
done

# TOOLS AND KIT MODELS
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

missing=()
for file in "$netlist" "$chains" "${partitions[@]}" "${models[@]}" scripts/scanshift/scanshift_tb.sv; do
    [ -f "$file" ] || missing+=("missing file $file")
done
[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"

work=${SCANSHIFT_DIR:-build/scanshift/$name}
mkdir -p "$work"

# FLOP DELAY
# The cell models have no delays, so a flop behind more clock buffers than
# its neighbour in the chain, as at the top, samples the neighbour's new
# value in the same edge and the chain loses a bit. A run-time copy of the
# models gives every flop's outputs 0.1 ns, more than any chain of
# zero-delay buffers.
cells=$work/sg13g2_stdcell_delayed.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
delayed=$(grep -cE 'buf #0\.1 \((Q|Q_N),' "$cells")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
for index in "${!models[@]}"; do
    [ "${models[$index]}" != "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || models[$index]=$cells
done

# CHAINS AND PORTS
# The bench is generic. Its chain table, the design's ports and a probe on
# every listed flop are written here from the netlists and the chain files.
python3 - "$name" "$netlist" "$chains" "$work" "${partitions[@]}" > "$work/generate.log" 2>&1 <<'EOF'
import re
import sys

name, netlist, chain_file, work = sys.argv[1:5]
partition_files = sys.argv[5:]


def stop(message):
    print(message)
    sys.exit(1)


def module_body(text, module_name, file):
    module = re.search(r"^\s*module\s+" + re.escape(module_name) + r"\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        stop(f"no module {module_name} in {file}")
    return module.group(1)


body = module_body(open(netlist).read(), name, netlist)

# PORTS
ports = []
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
    width = int(msb) - int(lsb) + 1 if msb else 1
    if msb and int(lsb) != 0:
        stop(f"port range [{msb}:{lsb}] does not end at 0")
    for port in names.split(","):
        ports.append((direction, port.strip(), width))
widths = {port: width for _, port, width in ports}
for required in ("scan_en", "scan_in", "scan_out"):
    if required not in widths:
        stop(f"{name} has no port {required}")

# CHAIN FILES
# Instance names are written with escaped brackets. The first flop of each
# chain is the one next to scan_in. A line with a third field stands for a
# whole chain of a partition, whose own listing gives its flops, so a flop
# is known by its path of instance names from the design down.
sources = [(open(file).read(), file, listing) for file, listing in zip(partition_files[0::2], partition_files[1::2])]
partition_members = {}


def cells(body):
    return {instance.lstrip("\\"): cell
            for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)}


def read_partition(module_name):
    if module_name not in partition_members:
        for partition_text, file, listing in sources:
            if re.search(r"^\s*module\s+" + re.escape(module_name) + r"\b", partition_text, re.M):
                partition_members[module_name] = read_chains(module_body(partition_text, module_name, file), module_name, listing)
                break
        else:
            stop(f"no partition netlist holds module {module_name}")
    return partition_members[module_name]


def read_chains(body, module_name, listing):
    instances = cells(body)
    members = {}
    for number, line in enumerate(open(listing), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or not all(field.isdigit() for field in fields[0::2]):
            stop(f"{listing}:{number}: expected a chain number and an instance name")
        instance = fields[1].replace("\\", "")
        if instance not in instances:
            stop(f"{listing}:{number}: no instance {instance} in {module_name}")
        chain = members.setdefault(int(fields[0]), [])
        if len(fields) == 2:
            chain.append((instance,))
            continue
        inner = read_partition(instances[instance])
        if int(fields[2]) not in inner:
            stop(f"{listing}:{number}: {instances[instance]} has no chain {fields[2]}")
        chain.extend((instance,) + path for path in inner[int(fields[2])])
    return members


members = read_chains(body, name, chain_file)
count = len(members)
if count == 0:
    stop(f"{chain_file} lists no flops")
if sorted(members) != list(range(count)):
    stop(f"{chain_file} numbers its chains {sorted(members)}, not 0 to {count - 1}")
if widths["scan_in"] != count or widths["scan_out"] != count:
    stop(f"{count} chains, but scan_in has {widths['scan_in']} bits and scan_out {widths['scan_out']}")

lengths = [len(members[chain]) for chain in range(count)]
starts = [sum(lengths[:chain]) for chain in range(count)]
flops = [path for chain in range(count) for path in members[chain]]
seen = set()
for path in flops:
    if path in seen:
        stop(f"{'/'.join(path)} is listed twice")
    seen.add(path)

with open(f"{work}/scanshift_chains.svh", "w") as out:
    out.write(f"localparam int CHAINS = {count};\n")
    out.write(f"localparam int FLOPS = {len(flops)};\n")
    out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
    for function, values in (("chain_length", lengths), ("chain_start", starts)):
        out.write(f"\nfunction automatic int {function}(input int chain);\n  case (chain)\n")
        for chain, value in enumerate(values):
            out.write(f"    {chain}: return {value};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
    out.write("\nfunction automatic string flop_name(input int index);\n  case (index)\n")
    for index, path in enumerate(flops):
        flop = "/".join(path)
        out.write(f'    {index}: return "{flop}";\n')
    out.write('    default: return "";\n  endcase\nendfunction\n')

# DESIGN
# Every clock gets the shift clock, resets and scan_mode are held released,
# and the other inputs take new random values in every cycle.
def declare(port, width):
    return f"[{width - 1}:0] {port}" if width > 1 else port

with open(f"{work}/scanshift_dut.svh", "w") as out:
    functional = []
    for direction, port, width in ports:
        if direction != "input":
            out.write(f"wire {declare(port, width)};\n")
        elif re.fullmatch(r"clk\w*|\w*clk", port):
            out.write(f"wire {port} = clock;\n")
        elif re.fullmatch(r"rst\w*_n|\w*resetn|scan_en|scan_mode", port):
            out.write(f"wire {declare(port, width)} = '1;\n")
        elif port == "scan_in":
            out.write(f"wire {declare(port, width)} = scan_data;\n")
        else:
            out.write(f"logic {declare(port, width)};\n")
            functional.append((port, width))

    out.write("\ntask automatic randomize_inputs();\n")
    for port, width in functional:
        words = ", ".join(["$random(seed)"] * ((width + 31) // 32))
        out.write(f"  {port} = {{{words}}};\n")
    out.write("endtask\n\n")

    connections = ",\n".join(f"  .{port}({port})" for _, port, _ in ports)
    out.write(f"{name} dut (\n{connections}\n);\n\n")

    out.write("wire [FLOPS-1:0] contents;\n")
    for index, path in enumerate(flops):
        hierarchy = "".join(f"\\{instance} ." for instance in path)
        out.write(f"assign contents[{index}] = dut.{hierarchy}Q;\n")

print(f"{count} chains, lengths {lengths}, {len(functional)} functional inputs")
EOF
[ $? -eq 0 ] || fail "$(tail -1 "$work/generate.log")"

# BUILD
# Icarus prints a sorry for each conditional specify path of the kit's cells,
# which changes nothing without timing, so only other sorries fail.
iverilog -g2012 -DFUNCTIONAL -I "$work" -s scanshift_tb -o "$work/scanshift.vvp" \
    scripts/scanshift/scanshift_tb.sv "$netlist" "${partition_netlists[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?

harmless='sorry: ifnone with an edge-sensitive path'
mapfile -t problems < <(grep -E '(: |^)(syntax error|error:|sorry:)' "$work/compile.log" | grep -Ev "$harmless" | head -5)
if [ $status -ne 0 ] || [ ${#problems[@]} -gt 0 ]; then
    [ ${#problems[@]} -gt 0 ] || problems=("iverilog exited with $status")
    fail "${problems[@]/#/compile: }"
fi

# RUN
timeout 1800 vvp -n "$work/scanshift.vvp" +seed="$seed" > "$work/sim.log" 2>&1
status=$?

grep '^chain ' "$work/sim.log"
mapfile -t failures < <(grep '^FAIL ' "$work/sim.log" | sed 's/^FAIL //')
if [ ${#failures[@]} -gt 0 ]; then
    fail "${failures[@]}"
fi
if [ $status -ne 0 ]; then
    fail "vvp exited with $status"
fi
grep -qx 'SCANSHIFT PASS' "$work/sim.log" || fail "the bench ended without a verdict"
echo "SCANSHIFT PASS"
