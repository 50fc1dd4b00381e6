import argparse
import sys
from collections import deque

ENTRIES = 8
STORE_TO_LOAD = 7          # cycles from a VST's issue to a VLD's issue when both use the port in one cycle

# Each issue slot holds a VST that commits, a VLD that reads the scratchpad (distance 0), or
# anything else: an idle cycle, another operation, a forwarded VLD or a flushed VST. A VLD
# issued later takes the port in the cycle that the store STORE_TO_LOAD slots ahead of it
# enters the buffer. An entry drains, oldest first, in a cycle with no load, and no earlier
# than the cycle after its push.
SLOTS = "SLN"


def search(distance):
    """Breadth-first search over every slot sequence. Returns the largest occupancy and the
    first sequence in which a push meets a full buffer, or None."""
    start = ("N" * distance, 0)
    parent = {start: None}
    queue = deque([start])
    largest = 0
    while queue:
        state = queue.popleft()
        window, occupancy = state
        for slot in SLOTS:
            slots = window + slot
            push = slots[0] == "S"
            load = slots[distance] == "L"
            drain = not load and occupancy > 0
            if push and occupancy == ENTRIES:
                return largest, history(parent, state) + slots
            following = (slots[1:], occupancy + push - drain)
            largest = max(largest, following[1])
            if following not in parent:
                parent[following] = state
                queue.append(following)
    return largest, None


def history(parent, state):
    slots = ""
    while parent[state] is not None:
        previous = parent[state]
        slots = previous[0][0] + slots
        state = previous
    return slots


def main():
    parser = argparse.ArgumentParser(description="Occupancy of the checker's store buffer over every sequence of operations.")
    parser.add_argument("--distance", type=int, default=STORE_TO_LOAD)
    arguments = parser.parse_args()
    largest, sequence = search(arguments.distance)
    if sequence is not None:
        print("store buffer: a push meets %d full entries after the slots %s (S store, L load, N other)"
              % (ENTRIES, sequence.lstrip("N")))
        sys.exit(1)
    print("store buffer: at most %d entries, and no push meets a full buffer" % largest)


if __name__ == "__main__":
    main()
