# ----------------------------------------------------------------------------
# timing.py : cycle model of the decode pipeline control
# ----------------------------------------------------------------------------

import collections

GROUPS = 12
ROW_EDGES = 27
LAYERS = 4
ITERATION_EDGES = LAYERS * GROUPS * ROW_EDGES
FRONT_STAGES = 5
BACK_END_DELAY = 7
LOAD_CYCLES = 256
UNLOAD_CYCLES = 224
LATENCY_EXTRA = 4
TURNAROUND_LIMIT = 12


class ScheduleError(Exception):
    pass


class Edge:
    __slots__ = ("index", "iteration", "layer", "group", "position", "column",
                 "word", "half", "global_group")

    def __init__(self, index, design):
        self.index = index
        self.iteration, rest = divmod(index, ITERATION_EDGES)
        self.layer, rest = divmod(rest, GROUPS * ROW_EDGES)
        self.group, self.position = divmod(rest, ROW_EDGES)
        self.column = design.order[self.layer][self.position]
        shift = design.shift[self.layer][self.column]
        word = (self.group + shift) % GROUPS
        self.word = self.column * GROUPS + word
        self.half = (word + design.half_flip[self.column]) % 2
        self.global_group = (self.iteration * LAYERS + self.layer) * GROUPS + self.group


class Result:
    def __init__(self, budget):
        self.budget = budget
        self.decode_cycles = None
        self.issue_cycle = []
        self.minimum_cycle = []
        self.write_cycle = []
        self.stall_cycles = []
        self.stalls_per_iteration = [0] * budget
        self.pending_stalls = 0
        self.half_stalls = 0
        self.stall_runs = collections.Counter()
        self.turnaround_max = 0
        self.vm_checked = 0

    @property
    def slot_cycles(self):
        return LOAD_CYCLES + self.decode_cycles + UNLOAD_CYCLES

    @property
    def latency(self):
        return self.slot_cycles + LATENCY_EXTRA


def simulate(design, budget, edges=None, cycle_limit=None):
    if edges is None:
        edges = [Edge(index, design) for index in range(budget * ITERATION_EDGES)]
    total = len(edges)
    result = Result(budget)
    result.issue_cycle = [None] * total
    result.minimum_cycle = [None] * total
    result.write_cycle = [None] * total
    group_count = total // ROW_EDGES

    pending = {}
    writes = {}
    vm_writes = collections.defaultdict(set)
    vm_reads = collections.defaultdict(set)
    s0_entry = [None] * group_count
    group_last_minimum = [None] * group_count
    advance_history = []

    cap = None
    cap_fresh = False
    stages = [None] * FRONT_STAGES
    next_edge = 0
    previous_stall = False
    previous_issue = None
    run_length = 0
    written = 0
    t = 0
    limit = cycle_limit or total * 4 + 1000

    while written < total:
        if t > limit:
            raise ScheduleError("decode does not finish by cycle %d" % limit)

        # issue
        write = writes.get(t)
        write_half = write.half if write is not None else None
        issued = None
        stall = False
        blocking_group = None
        if next_edge < total:
            edge = edges[next_edge]
            if edge.word in pending:
                stall = True
                blocking_group = pending[edge.word]
                result.pending_stalls += 1
            elif edge.half == write_half:
                stall = True
                result.half_stalls += 1
            else:
                issued = edge
                pending[edge.word] = edge.global_group
                result.issue_cycle[edge.index] = t
                next_edge += 1
        if stall:
            result.stall_cycles.append(t)
            result.stalls_per_iteration[edges[next_edge].iteration] += 1
            run_length += 1
        elif run_length:
            result.stall_runs[run_length] += 1
            run_length = 0

        # front end advance
        advance = not previous_stall
        advance_history.append(advance)
        if advance:
            leaving = stages[FRONT_STAGES - 1]
            stages = [cap if cap_fresh else None] + stages[:-1]
            cap_fresh = False
            if stages[0] is not None and stages[0].position == ROW_EDGES - 1:
                s0_entry[stages[0].global_group] = t + 1
            if leaving is not None:
                minimum_update(result, leaving, t, writes, edges, vm_writes, vm_reads,
                               group_last_minimum)
        if previous_issue is not None:
            cap = previous_issue
            cap_fresh = True

        # deadlock, design-review finding R3
        if blocking_group is not None and group_last_minimum[blocking_group] is None:
            raise ScheduleError(
                "edge %d waits at cycle %d on group %d whose tail is in the front end"
                % (next_edge, t, blocking_group))

        # write retires the pending word
        if write is not None:
            del pending[write.word]
            result.write_cycle[write.index] = t
            written += 1

        previous_stall = stall
        previous_issue = issued
        t += 1

    if run_length:
        result.stall_runs[run_length] += 1
    check_turnaround(result, s0_entry, advance_history, group_count)
    check_vm_ports(result, vm_writes, vm_reads)
    result.decode_cycles = result.write_cycle[total - 1] + 1
    return result


def minimum_update(result, edge, t, writes, edges, vm_writes, vm_reads,
                   group_last_minimum):
    result.minimum_cycle[edge.index] = t
    macro = edge.global_group % 2
    vm_writes[t].add(macro)
    if edge.position != ROW_EDGES - 1:
        return
    group_last_minimum[edge.global_group] = t
    first = edge.index - (ROW_EDGES - 1)
    for j in range(ROW_EDGES):
        cycle = t + BACK_END_DELAY + j
        if cycle in writes:
            raise ScheduleError("two posterior writes in cycle %d" % cycle)
        writes[cycle] = edges[first + j]
        vm_reads[t + 1 + j].add(macro)


def check_turnaround(result, s0_entry, advance_history, group_count):
    for group in range(group_count):
        first_write = result.write_cycle[group * ROW_EDGES]
        entry = s0_entry[group]
        turnaround = sum(1 for cycle in range(entry, first_write) if advance_history[cycle])
        result.turnaround_max = max(result.turnaround_max, turnaround)
        if turnaround > TURNAROUND_LIMIT:
            raise ScheduleError("group %d turnaround %d cycles" % (group, turnaround))


def check_vm_ports(result, vm_writes, vm_reads):
    for cycle, macros in vm_reads.items():
        clash = macros & vm_writes.get(cycle, set())
        if clash:
            raise ScheduleError("variable-message macro %d read and written in cycle %d"
                                % (min(clash), cycle))
        result.vm_checked += len(macros)
