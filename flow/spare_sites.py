"""Places spare groups with the density of the registers, then adds groups until every
register lies within reach of one."""
import argparse
import random


def read_registers(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"spare sites: unreadable line in {path}: {line.strip()!r}")
            points.append((float(fields[1]), float(fields[2])))
    if not points:
        raise SystemExit(f"spare sites: no registers in {path}")
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def kmeans(points, count, seed, rounds=40):
    rng = random.Random(seed)
    centres = rng.sample(points, count)
    for _ in range(rounds):
        members = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)), key=lambda index: distance(point, centres[index]))
            members[nearest].append(point)
        moved = []
        for centre, group in zip(centres, members):
            if not group:
                moved.append(centre)
                continue
            xs = sorted(point[0] for point in group)
            ys = sorted(point[1] for point in group)
            moved.append((xs[len(xs) // 2], ys[len(ys) // 2]))
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_registers(args.registers)
    centres = kmeans(points, min(args.groups, len(points)), args.seed)

    # A centre between two clusters can fall on a macro, so each group stands on the
    # register nearest to its centre, which lies in the standard cell area.
    sites = [min(points, key=lambda point: distance(point, centre)) for centre in centres]
    added = 0
    while True:
        farthest = max(points, key=lambda point: min(distance(point, site) for site in sites))
        if min(distance(farthest, site) for site in sites) <= args.reach:
            break
        sites.append(farthest)
        added += 1

    worst = max(min(distance(point, site) for site in sites) for point in points)
    with open(args.out, "w") as handle:
        for x, y in sites:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare sites: {len(sites)} groups for {len(points)} registers, {added} added for reach, "
          f"farthest register {worst:.1f} um from a group site")


if __name__ == "__main__":
    main()
