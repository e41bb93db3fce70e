U_BOUND = (256, 128, 64)
V_BOUND = (32, 16, 8)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def reference_rows(window):
    """T, Gx, Gy of the 5 x 5 points from a 7 x 7 window (rows Y-3..Y+3, columns X-3..X+3)."""
    template = [[window[j + 3][i + 3] for i in range(-2, 3)] for j in range(-2, 3)]
    grad_x = [[(window[j + 3][i + 4] - window[j + 3][i + 2]) >> 4 for i in range(-2, 3)] for j in range(-2, 3)]
    grad_y = [[(window[j + 4][i + 3] - window[j + 2][i + 3]) >> 4 for i in range(-2, 3)] for j in range(-2, 3)]
    return template, grad_x, grad_y


def hessian(grad_x, grad_y):
    gx = [value for row in grad_x for value in row]
    gy = [value for row in grad_y for value in row]
    hxx_sum = sum(a * a for a in gx)
    hyy_sum = sum(b * b for b in gy)
    hxy_sum = sum(a * b for a, b in zip(gx, gy))
    n = max(0, max(hxx_sum, hyy_sum).bit_length() - 11)
    hxx = hxx_sum >> n
    hyy = hyy_sum >> n
    hxy = hxy_sum >> n
    det = hxx * hyy - hxy * hxy
    weak = det < 16
    e = 0
    r = 0
    if not weak:
        e = det.bit_length() - 12
        m = det >> e if e >= 0 else det << -e
        r = (1 << 24) // m
    return dict(weak=int(weak), n=n, hxx=hxx, hyy=hyy, hxy=hxy, r=r, e=e)


def error_sums(rows, template, grad_x, grad_y, u, v):
    """bx, by of one iteration; rows are the six source rows of six pixels."""
    fx = u & 15
    fy = v & 15
    bx = 0
    by = 0
    for j in range(5):
        for i in range(5):
            h0 = (16 - fx) * rows[j][i] + fx * rows[j][i + 1]
            h1 = (16 - fx) * rows[j + 1][i] + fx * rows[j + 1][i + 1]
            wp = ((16 - fy) * h0 + fy * h1 + 128) >> 8
            e = wp - template[j][i]
            bx += grad_x[j][i] * e
            by += grad_y[j][i] * e
    return bx, by


def solve(bx, by, params, u, v, level):
    if params["weak"]:
        new_u, new_v = u, v
    else:
        n = params["n"]
        bxs = sat(bx >> n, 18)
        bys = sat(by >> n, 18)
        nx = params["hyy"] * bxs - params["hxy"] * bys
        ny = params["hxx"] * bys - params["hxy"] * bxs
        s = 23 + params["e"]
        ddx = sat((nx * params["r"] + (1 << (s - 1))) >> s, 11)
        ddy = sat((ny * params["r"] + (1 << (s - 1))) >> s, 11)
        new_u = clamp(u - ddx, -U_BOUND[level], U_BOUND[level])
        new_v = clamp(v - ddy, -V_BOUND[level], V_BOUND[level])
    flag = params["weak"] or abs(new_u) == U_BOUND[level] or abs(new_v) == V_BOUND[level]
    return new_u, new_v, int(flag)


def random_window(rng, kind):
    if kind == "flat":
        base = rng.randrange(8192)
        return [[clamp(base + rng.randrange(-8, 9), 0, 8191) for _ in range(7)] for _ in range(7)]
    if kind == "edge":
        level = rng.randrange(8192)
        step = rng.randrange(-4000, 4000)
        return [[clamp(level + (step if c > 3 else 0) + rng.randrange(-20, 20), 0, 8191) for c in range(7)] for _ in range(7)]
    if kind == "full":
        return [[rng.choice((0, 8191)) for _ in range(7)] for _ in range(7)]
    contrast = rng.choice((16, 64, 256, 1024, 8191))
    base = rng.randrange(8192 - contrast) if contrast < 8191 else 0
    return [[base + rng.randrange(contrast + 1) for _ in range(7)] for _ in range(7)]


def pixel(image, x, y):
    return image[clamp(y, 0, len(image) - 1)][clamp(x, 0, len(image[0]) - 1)]


def half(image):
    return [[(image[2 * y][2 * x] + image[2 * y][2 * x + 1] + image[2 * y + 1][2 * x]
              + image[2 * y + 1][2 * x + 1] + 2) >> 2
             for x in range(len(image[0]) // 2)] for y in range(len(image) // 2)]


def pyramid(amplitude):
    levels = [amplitude]
    for _ in range(2):
        levels.append(half(levels[-1]))
    return levels


def grid_size(image):
    return (len(image[0]) + 3) // 4, len(image) // 4


def estimate(levels):
    """levels[s][l] images; returns flows[l][k][gy][gx] = (u, v, flag)."""
    flows = [None, None, None]
    for level in (2, 1, 0):
        reference = levels[1][level]
        columns, rows = grid_size(reference)
        flows[level] = []
        for k, subframe in enumerate((0, 2, 3)):
            image = levels[subframe][level]
            grid = []
            for gy in range(rows):
                line = []
                for gx in range(columns):
                    x = 4 * gx
                    y = 4 * gy
                    u = v = 0
                    if level < 2:
                        coarse_columns, _ = grid_size(levels[1][level + 1])
                        cy = gy // 2 - 1
                        cx = min(gx // 2, coarse_columns - 1)
                        if cy >= 0:
                            cu, cv, _ = flows[level + 1][k][cy][cx]
                            u = clamp(2 * cu, -U_BOUND[level], U_BOUND[level])
                            v = clamp(2 * cv, -V_BOUND[level], V_BOUND[level])
                    window = [[pixel(reference, x - 3 + t, y - 3 + q) for t in range(7)] for q in range(7)]
                    template, grad_x, grad_y = reference_rows(window)
                    params = hessian(grad_x, grad_y)
                    flag = 0
                    for _ in range(3):
                        du = u >> 4
                        dv = v >> 4
                        source = [[pixel(image, x - 2 + du + p, y - 2 + dv + j) for p in range(6)] for j in range(6)]
                        bx, by = error_sums(source, template, grad_x, grad_y, u, v)
                        u, v, flag = solve(bx, by, params, u, v, level)
                    line.append((u, v, flag))
                grid.append(line)
            flows[level].append(grid)
    return flows
