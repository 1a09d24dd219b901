#!/usr/bin/env python3
import argparse
import sys

PASSES = 14
LOAD_CYCLES = 512
ACCUMULATE_CYCLES = 64 * 3
DRAIN_CYCLES = 64
GROUPS = 6
TRANSMITS = 4
RECEIVE_RAYS = 6 * 64
TRANSMIT_RAYS = 4 * 64

# latencies of the time unit, the time writer and the drain's first read; they
# shift every tile alike and leave the period unchanged
TIME_UNIT_LATENCY = 8
WRITER_LATENCY = 1
DRAIN_LATENCY = 2


class Schedule:
    def __init__(self, lanes, time_unit_latency=TIME_UNIT_LATENCY):
        self.lanes = lanes
        self.time_unit_latency = time_unit_latency
        self.lane_free = [0] * lanes
        self.last_issue = -1
        self.job_done = {}
        self.half_waits = {}
        self.accumulated = {}
        self.drained = {}

    # solver

    def run_job(self, job, rays, free):
        start = max(self.last_issue + 1, free)
        self.half_waits[job] = max(0, free - (self.last_issue + 1))
        done = 0
        for _ in range(rays):
            lane = min(range(self.lanes), key=lambda index: (self.lane_free[index], index))
            issue = max(self.lane_free[lane], start, self.last_issue + 1)
            self.last_issue = issue
            self.lane_free[lane] = issue + PASSES
            done = max(done, issue + PASSES + self.time_unit_latency + WRITER_LATENCY)
        self.job_done[job] = done

    def transmit_half_free(self, tile):
        return self.tile_accumulated(tile - 2) if tile >= 2 else 0

    def delay_half_free(self, tile, group):
        earlier = (tile, group - 2) if group >= 2 else (tile - 1, group + 4)
        return self.group_accumulated(*earlier) if earlier[0] >= 0 else 0

    def solve_tile(self, tile):
        self.run_job(("transmit", tile), TRANSMIT_RAYS, self.transmit_half_free(tile))
        for group in range(GROUPS):
            self.run_job(("receive", tile, group), RECEIVE_RAYS, self.delay_half_free(tile, group))

    # gathers, accumulation and drain

    def gather_accumulated(self, tile, q):
        key = (tile, q)
        if key in self.accumulated:
            return self.accumulated[key]
        if q > 0:
            previous = self.gather_accumulated(tile, q - 1)
        elif tile > 0:
            previous = self.gather_accumulated(tile - 1, GROUPS * TRANSMITS - 1)
        else:
            previous = 0
        loaded = previous + LOAD_CYCLES
        ready = max(self.job_done[("transmit", tile)], self.job_done[("receive", tile, q // TRANSMITS)])
        partial_sums_free = self.tile_drained(tile - 2) if tile >= 2 else 0
        start = max(loaded, ready, partial_sums_free)
        self.accumulated[key] = start + ACCUMULATE_CYCLES
        return self.accumulated[key]

    def group_accumulated(self, tile, group):
        return self.gather_accumulated(tile, TRANSMITS * group + TRANSMITS - 1)

    def tile_accumulated(self, tile):
        return self.group_accumulated(tile, GROUPS - 1)

    def tile_drained(self, tile):
        if tile in self.drained:
            return self.drained[tile]
        previous = self.tile_drained(tile - 1) if tile > 0 else 0
        start = max(self.tile_accumulated(tile), previous)
        self.drained[tile] = start + DRAIN_LATENCY + DRAIN_CYCLES
        return self.drained[tile]


def steady_period(lanes, tiles, time_unit_latency=TIME_UNIT_LATENCY):
    schedule = Schedule(lanes, time_unit_latency)
    for tile in range(tiles):
        schedule.solve_tile(tile)
    ends = [schedule.tile_drained(tile) for tile in range(tiles)]
    periods = [later - earlier for earlier, later in zip(ends, ends[1:])]
    settled = periods[len(periods) // 2:]
    waits = sum(wait for job, wait in schedule.half_waits.items() if job[1] >= tiles // 2)
    return ends, periods, settled, waits, schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--time-unit-latency", type=int, default=TIME_UNIT_LATENCY)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    print("time unit latency %d, writer latency %d, drain latency %d cycles" % (
        arguments.time_unit_latency, WRITER_LATENCY, DRAIN_LATENCY))

    print("lanes  steady tile period  bound   solver waits for a half, last %d tiles" % (arguments.tiles - arguments.tiles // 2))
    failures = 0
    for lanes in arguments.lanes:
        ends, periods, settled, waits, schedule = steady_period(lanes, arguments.tiles, arguments.time_unit_latency)
        bound = max((RECEIVE_RAYS * GROUPS + TRANSMIT_RAYS) * PASSES / lanes,
                    GROUPS * TRANSMITS * (LOAD_CYCLES + ACCUMULATE_CYCLES))
        steady = settled[-1]
        if min(settled) != max(settled):
            print("%5d  not settled: %s" % (lanes, settled))
            failures += 1
            continue
        print("%5d  %18d  %6d  %d cycles" % (lanes, steady, round(bound), waits))
        if arguments.verbose:
            print("       tile completions: %s" % ends)
            for job, wait in schedule.half_waits.items():
                if wait and job[1] == arguments.tiles - 1:
                    print("       %s waits %d cycles" % (" ".join(str(part) for part in job), wait))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
