import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_ref  # noqa: E402


def pack(fields):
    value = 0
    position = 0
    for field, width in fields:
        value |= (field & ((1 << width) - 1)) << position
        position += width
    return value, position


def write(path, lines, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in lines:
            handle.write(f"{value:0{digits}x}\n")


def params_fields(params):
    return [(params["weak"], 1), (params["n"], 4), (params["hxx"], 11), (params["hyy"], 11),
            (params["hxy"], 12), (params["r"], 14), (params["e"], 5)]


def main(folder, count, seed):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    kinds = ("random", "flat", "edge", "full")

    iteration = []
    hessian = []
    solve = []
    for index in range(count):
        window = flow_ref.random_window(rng, kinds[index % 4])
        template, grad_x, grad_y = flow_ref.reference_rows(window)
        params = flow_ref.hessian(grad_x, grad_y)

        # iteration
        contrast = rng.choice((8191, 1000, 40))
        offset = rng.randrange(8192 - contrast)
        rows = [[offset + rng.randrange(contrast + 1) for _ in range(6)] for _ in range(6)]
        if index % 7 == 0:
            rows = [[rng.choice((0, 8191)) for _ in range(6)] for _ in range(6)]
        u = rng.randrange(-256, 257)
        v = rng.randrange(-32, 33)
        bx, by = flow_ref.error_sums(rows, template, grad_x, grad_y, u, v)
        fields = [(rows[j][p], 13) for j in range(6) for p in range(6)]
        fields += [(u & 15, 4), (v & 15, 4)]
        fields += [(template[j][i], 13) for j in range(5) for i in range(5)]
        fields += [(grad_x[j][i], 10) for j in range(5) for i in range(5)]
        fields += [(grad_y[j][i], 10) for j in range(5) for i in range(5)]
        fields += [(bx, 29), (by, 29)]
        value, width_iteration = pack(fields)
        iteration.append(value)

        # hessian
        fields = [(grad_x[j][i], 10) for j in range(5) for i in range(5)]
        fields += [(grad_y[j][i], 10) for j in range(5) for i in range(5)]
        fields += params_fields(params)
        value, width_hessian = pack(fields)
        hessian.append(value)

        # solve
        level = rng.randrange(3)
        u = rng.randrange(-flow_ref.U_BOUND[level], flow_ref.U_BOUND[level] + 1)
        v = rng.randrange(-flow_ref.V_BOUND[level], flow_ref.V_BOUND[level] + 1)
        if index % 5 == 1:
            bx = rng.randrange(-(1 << 28), 1 << 28)
            by = rng.randrange(-(1 << 28), 1 << 28)
        elif index % 5 == 2:
            bx = rng.randrange(-4000, 4000)
            by = rng.randrange(-4000, 4000)
        new_u, new_v, flag = flow_ref.solve(bx, by, params, u, v, level)
        fields = [(bx, 29), (by, 29)] + params_fields(params)
        fields += [(u, 10), (v, 7), (level, 2), (new_u, 10), (new_v, 7), (flag, 1)]
        value, width_solve = pack(fields)
        solve.append(value)

    # FLOW_CORRUPT=1 flips one expected bit in every file, so the benches must fail
    if os.environ.get("FLOW_CORRUPT") == "1":
        iteration[3] ^= 1 << 1301
        hessian[5] ^= 1 << 505
        solve[7] ^= 1 << 135

    write(os.path.join(folder, "iteration.hex"), iteration, width_iteration)
    write(os.path.join(folder, "hessian.hex"), hessian, width_hessian)
    write(os.path.join(folder, "solve.hex"), solve, width_solve)
    print(f"vectors: {count} each, widths {width_iteration} {width_hessian} {width_solve}")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
