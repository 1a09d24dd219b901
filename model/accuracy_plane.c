/* Kernel of model/accuracy_plane.py: the specified ray arithmetic (specification, Ray arithmetic)
 * against a floating-point Fermat solution, for every integer lateral D2 = dx^2 + dy^2 up to
 * 960^2 that is a sum of two squares, every voxel depth 32 to 1600 LU and the probe heights given.
 *
 *   accuracy_plane search|every K RATIO W1a W2a TWa TSa W1b W2b TWb TSb H0 H1
 *     K: velocity ratio register; RATIO: steel over wedge slowness; for rates a and b, W1/W2 the
 *     wedge and steel slowness registers and TW/TS the true slowness in samples per LU; heights
 *     H0 to H1 inclusive. Prints one line per rate (see print_rate). "search" takes the values of
 *     D2 in groups (see the comment at the grouped loop), "every" takes them one by one.
 *   accuracy_plane times K RATIO W1 W2 TW TS
 *     reads lines "h d D2" and prints "time error" for each: the arithmetic's time (saturated at
 *     0xFFFF) and its error in samples against the Fermat solution.
 *
 * Build: gcc -O2 -fno-math-errno -o accuracy_plane accuracy_plane.c -lm (the driver builds it). */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define SATURATED 0xFFFF
#define MAX_D2 (960 * 960)
#define DEPTH_MIN 32
#define DEPTH_MAX 1600
#ifdef BROKEN
#define STEPS 11 /* a wrong bisection, which the driver's checks must reject */
#else
#define STEPS 12
#endif

typedef struct {
    int64_t k;
    double ratio;
} Setting;

static int64_t isqrt64(int64_t v) {
    int64_t r = (int64_t)sqrt((double)v);
    while (r * r > v) r--;
    while ((r + 1) * (r + 1) <= v) r++;
    return r;
}

/* fixed-point lengths r1 (wedge), r2 (steel) and shift hs of one ray */
static void fixed_lengths(int64_t h, int64_t d, int64_t d2, int64_t k, int64_t *r1, int64_t *r2, int *hs) {
    int64_t h2 = h * h, p2 = d * d;
    int64_t m = d2 | h2 | p2;
    int e = 0;
    while ((m >> e) >= (1 << 16)) e += 2;
    int64_t d2n = d2 >> e, h2n = h2 >> e, p2n = p2 >> e;
    int64_t lo = 0, hi = 65536, s, t, s2, t2, sd, td, tk, a, b;
    for (int i = 0; i <= STEPS; i++) {
        s = (lo + hi) >> 1;
        t = 65536 - s;
        s2 = (s * s) >> 16;
        t2 = (t * t) >> 16;
        sd = (s2 * d2n) >> 16;
        td = (t2 * d2n) >> 16;
        tk = (t2 * k) >> 16;
        a = td + p2n;
        b = sd + h2n;
        if (i == STEPS) break;
        int64_t below = -(int64_t)(s2 * a < tk * b); /* all ones when below: no branch to mispredict */
        lo = (s & below) | (lo & ~below);
        hi = (hi & below) | (s & ~below);
    }
    *r1 = isqrt64(b << 14);
    *r2 = isqrt64(a << 14);
    *hs = e / 2;
}

static int64_t fixed_time(int64_t r1, int64_t r2, int hs, int64_t w1, int64_t w2) {
    int64_t t1 = ((r1 * w1) << hs) >> 16;
    int64_t t2 = ((r2 * w2) << hs) >> 16;
    int64_t t = t1 + t2;
    return t < SATURATED ? t : SATURATED;
}

/* Fermat path: the crossing fraction s minimizes tw * |wedge leg| + ts * |steel leg|; the slope
 * s / W - ratio (1 - s) / S rises with s. Safeguarded Newton from s0 within a bracket, then the two
 * leg lengths. The time is stationary in s, so an error e in s moves it by O(e^2): a step under
 * 1e-10 leaves the time exact to far below 1e-6 samples. */
static double fermat_s(double h, double d, double x, double ratio, double s0) {
    double lo = 0.0, hi = 1.0, s = s0;
    if (x == 0.0) return 0.0;
    for (int i = 0; i < 60; i++) {
        double sx = s * x, tx = (1.0 - s) * x;
        double w = sqrt(sx * sx + h * h), st = sqrt(tx * tx + d * d);
        double f = s / w - ratio * (1.0 - s) / st;
        if (f < 0)
            lo = s;
        else
            hi = s;
        double fp = h * h / (w * w * w) + ratio * d * d / (st * st * st);
        double next = s - f / fp;
        if (!(next > lo && next < hi)) next = 0.5 * (lo + hi);
        if (fabs(next - s) < 1e-10) {
            s = next;
            break;
        }
        s = next;
    }
    return s;
}

static double fermat_time(double h, double d, double x, double s, double tw, double ts) {
    double sx = s * x, tx = (1.0 - s) * x;
    return tw * sqrt(sx * sx + h * h) + ts * sqrt(tx * tx + d * d);
}

typedef struct {
    long long count;
    double early, late, steered;
    long early_h, early_d, early_d2, steered_h, steered_d, steered_d2, late_h, late_d, late_d2;
    int early_hs;
} Worst;

static void note_late(Worst *w, double err, long h, long d, long d2) {
    if (err > w->late) {
        w->late = err;
        w->late_h = h;
        w->late_d = d;
        w->late_d2 = d2;
    }
}

/* count rays, and keep the most early (err), the latest (err, in the ray-by-ray search) and the
 * most early with the offset at most the depth (err_steered, 0 when there is none) */
static void note(Worst *w, double err, long h, long d, long d2, int hs, long count, double err_steered, long d2_steered) {
    w->count += count;
    if (err < w->early) {
        w->early = err;
        w->early_h = h;
        w->early_d = d;
        w->early_d2 = d2;
        w->early_hs = hs;
    }
    note_late(w, err, h, d, d2);
    if (err_steered < w->steered) {
        w->steered = err_steered;
        w->steered_h = h;
        w->steered_d = d;
        w->steered_d2 = d2_steered;
    }
}

static void print_rate(const char *rate, const Worst *w) {
    printf("%s %lld %.6f %ld %ld %ld %d %.6f %ld %ld %ld %.6f %ld %ld %ld\n", rate, w->count, w->early, w->early_h,
           w->early_d, w->early_d2, w->early_hs, w->late, w->late_h, w->late_d, w->late_d2, w->steered, w->steered_h,
           w->steered_d, w->steered_d2);
}

int main(int argc, char **argv) {
    if (argc >= 2 && strcmp(argv[1], "times") == 0 && argc == 8) {
        int64_t k = atoll(argv[2]), w1 = atoll(argv[4]), w2 = atoll(argv[5]);
        double ratio = atof(argv[3]), tw = atof(argv[6]), ts = atof(argv[7]);
        long h, d, d2;
        while (scanf("%ld %ld %ld", &h, &d, &d2) == 3) {
            int64_t r1, r2;
            int hs;
            fixed_lengths(h, d, d2, k, &r1, &r2, &hs);
            int64_t t = fixed_time(r1, r2, hs, w1, w2);
            double x = sqrt((double)d2);
            double s = fermat_s(h, d, x, ratio, 0.5);
            printf("%lld %.9f\n", (long long)t, t / 128.0 - fermat_time(h, d, x, s, tw, ts));
        }
        return 0;
    }
    int every = argc == 14 && strcmp(argv[1], "every") == 0;
    if (argc != 14 || (strcmp(argv[1], "search") != 0 && !every)) {
        fprintf(stderr, "usage: accuracy_plane search|every K RATIO W1a W2a TWa TSa W1b W2b TWb TSb H0 H1\n"
                        "       accuracy_plane times K RATIO W1 W2 TW TS < points\n");
        return 2;
    }
    int64_t k = atoll(argv[2]);
    double ratio = atof(argv[3]);
    int64_t w1[2] = {atoll(argv[4]), atoll(argv[8])}, w2[2] = {atoll(argv[5]), atoll(argv[9])};
    double tw[2] = {atof(argv[6]), atof(argv[10])}, ts[2] = {atof(argv[7]), atof(argv[11])};
    long h0 = atol(argv[12]), h1 = atol(argv[13]);

    /* every sum of two squares up to 960^2: the next one at or above each value, the last one at or
     * below it, and how many lie below it */
    char *is_sum = calloc(MAX_D2 + 1, 1);
    long *next_sum = malloc((MAX_D2 + 2) * sizeof(long)), *prev_sum = malloc((MAX_D2 + 1) * sizeof(long));
    long *below = malloc((MAX_D2 + 2) * sizeof(long));
    for (long x = 0; x <= 960; x++)
        for (long y = x; x * x + y * y <= MAX_D2; y++) is_sum[x * x + y * y] = 1;
    below[0] = 0;
    for (long v = 0; v <= MAX_D2; v++) {
        below[v + 1] = below[v] + is_sum[v];
        prev_sum[v] = is_sum[v] ? v : (v > 0 ? prev_sum[v - 1] : -1);
    }
    next_sum[MAX_D2 + 1] = -1;
    for (long v = MAX_D2; v >= 0; v--) next_sum[v] = is_sum[v] ? v : next_sum[v + 1];
    fprintf(stderr, "accuracy_plane: %ld values of D2, heights %ld to %ld\n", below[MAX_D2 + 1], h0, h1);

    /* For one height and depth the arithmetic's time depends on D2 only through e and D2 >> e, and
     * all values with the same D2 >> e share e (e <= 6 here, and e changes only at powers of two
     * from 2^16 on). The Fermat time rises with D2. So in each group of values with the same D2 >> e
     * the most early ray is its largest sum of two squares and the latest its smallest; each
     * group's rays are counted, and the steered bound takes the largest member up to depth^2. */
    Worst worst[2];
    for (int r = 0; r < 2; r++) {
        memset(&worst[r], 0, sizeof(Worst));
        worst[r].late = -1.0;
    }
    for (long h = h0; every && h <= h1; h++) {
        for (long d = DEPTH_MIN; d <= DEPTH_MAX; d++) {
            double s = 0.5;
            for (long d2 = 0; d2 <= MAX_D2; d2++) {
                if (!is_sum[d2]) continue;
                int64_t r1, r2;
                int hs;
                fixed_lengths(h, d, d2, k, &r1, &r2, &hs);
                double x = sqrt((double)d2);
                s = fermat_s(h, d, x, ratio, s > 0.0 ? s : 0.5);
                double sx = s * x, tx = (1.0 - s) * x;
                double wedge = sqrt(sx * sx + (double)(h * h)), steel = sqrt(tx * tx + (double)(d * d));
                for (int r = 0; r < 2; r++) {
                    int64_t t = fixed_time(r1, r2, hs, w1[r], w2[r]);
                    if (t >= SATURATED) continue;
                    double err = t / 128.0 - (tw[r] * wedge + ts[r] * steel);
                    note(&worst[r], err, h, d, d2, hs, 1, d2 <= d * d ? err : 0.0, d2);
                }
            }
        }
    }
    for (long h = h0; !every && h <= h1; h++) {
        for (long d = DEPTH_MIN; d <= DEPTH_MAX; d++) {
            double s = 0.5;
            long v = 0;
            while (v <= MAX_D2 && next_sum[v] >= 0) {
                long first = next_sum[v];
                int64_t m = first | (h * h) | (d * d);
                int e = 0;
                while ((m >> e) >= (1 << 16)) e += 2;
                long group = (first >> e) << e, end = group + (1L << e) - 1;
                if (group < v) {
                    fprintf(stderr, "accuracy_plane: group at %ld starts below %ld\n", group, v);
                    return 1;
                }
                if (end > MAX_D2) end = MAX_D2;
                long last = prev_sum[end];
                long count = below[end + 1] - below[first];
                long cap = d * d < end ? d * d : end;
                long steered = cap >= first ? prev_sum[cap] : -1;
                int64_t r1, r2;
                int hs;
                fixed_lengths(h, d, first, k, &r1, &r2, &hs);
                long points[3] = {first, last, steered};
                double legs[3][2];
                for (int p = 0; p < 3; p++) {
                    if (points[p] < 0) continue;
                    if (p > 0 && points[p] == points[p - 1]) {
                        legs[p][0] = legs[p - 1][0];
                        legs[p][1] = legs[p - 1][1];
                        continue;
                    }
                    if (p == 2 && points[2] == points[0]) {
                        legs[2][0] = legs[0][0];
                        legs[2][1] = legs[0][1];
                        continue;
                    }
                    double x = sqrt((double)points[p]);
                    s = fermat_s(h, d, x, ratio, s > 0.0 ? s : 0.5);
                    double sx = s * x, tx = (1.0 - s) * x;
                    legs[p][0] = sqrt(sx * sx + (double)(h * h));
                    legs[p][1] = sqrt(tx * tx + (double)(d * d));
                }
                for (int r = 0; r < 2; r++) {
                    int64_t t = fixed_time(r1, r2, hs, w1[r], w2[r]);
                    if (t >= SATURATED) continue;
                    double err_last = t / 128.0 - (tw[r] * legs[1][0] + ts[r] * legs[1][1]);
                    double err_first = t / 128.0 - (tw[r] * legs[0][0] + ts[r] * legs[0][1]);
                    double err_steered = steered >= 0 ? t / 128.0 - (tw[r] * legs[2][0] + ts[r] * legs[2][1]) : 0.0;
                    note(&worst[r], err_last, h, d, last, hs, count, err_steered, steered);
                    note_late(&worst[r], err_first, h, d, first);
                }
                v = end + 1;
            }
        }
    }
    print_rate("a", &worst[0]);
    print_rate("b", &worst[1]);
    return 0;
}
