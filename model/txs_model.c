/*
 * Bit-exact reference model of the Linnet-TXS transform-type search. It loads
 * the cost tables through the register map, quantizes and costs every
 * candidate of every block in reverse scan order, and prints the winner's
 * decision record. The gen mode draws random blocks of a chosen kind and
 * writes them with their table load and expected records.
 */

#include <inttypes.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { CLASS_2D, CLASS_HORIZONTAL, CLASS_VERTICAL };
enum { PERTURB_NONE, PERTURB_ZIGZAG, PERTURB_RATE, PERTURB_DIST };
enum { KIND_MIXED, KIND_SUSTAINED, KIND_EXTREMES };
enum { TABLE_BASE, TABLE_RANGE, TABLE_EOB, TABLE_BASE_EOB, TABLE_SKIP, TABLE_DC_SIGN };

#define ADDR_CTRL       0x010
#define ADDR_STATUS     0x011
#define ADDR_TABLE_PTR  0x012
#define ADDR_TABLE_DATA 0x013
#define ADDR_EOB_COST   0x100
#define ADDR_BASE_EOB   0x140
#define ADDR_SKIP_COST  0x180
#define ADDR_DC_SIGN    0x1E0

#define BASE_WORDS   128
#define RANGE_WORDS  64
#define BASE_STRIDE  42
#define RANGE_STRIDE 21
#define COST_MASK    0x1FFFu
#define SIGN_COST    512
#define LEVEL_MAX    32767
#define DEQUANT_MAX  32767
#define MAX_BLOCKS   64

static int perturb = PERTURB_NONE;
static long evaluations;
static int scan_order[3][3][256];

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "txs_model: %s%s%s\n", message, detail ? ": " : "", detail ? detail : "");
    exit(2);
}

static void *grow(void *buffer, size_t *capacity, size_t needed, size_t item)
{
    if (needed <= *capacity)
        return buffer;
    while (*capacity < needed)
        *capacity = *capacity ? 2 * *capacity : 1024;
    buffer = realloc(buffer, *capacity * item);
    if (!buffer)
        fail("out of memory", NULL);
    return buffer;
}

/* Scans */

static void build_scans(void)
{
    for (int s = 0; s < 3; s++) {
        int n = 4 << s;
        int index = 0;

        for (int d = 0; d <= 2 * (n - 1); d++) {
            int low = d < n ? 0 : d - n + 1;
            int high = d < n ? d : n - 1;
            for (int k = 0; k <= high - low; k++) {
                int r = (d & 1) ? low + k : high - k;
                scan_order[s][CLASS_2D][index++] = r * n + (d - r);
            }
        }

        for (int r = 0; r < n; r++) {
            for (int c = 0; c < n; c++) {
                scan_order[s][CLASS_VERTICAL][r * n + c] = r * n + c;
                scan_order[s][CLASS_HORIZONTAL][c * n + r] = r * n + c;
            }
        }
    }

    if (perturb == PERTURB_ZIGZAG) {
        int swap = scan_order[0][CLASS_2D][1];
        scan_order[0][CLASS_2D][1] = scan_order[0][CLASS_2D][2];
        scan_order[0][CLASS_2D][2] = swap;
    }
}

static int transform_class(int type)
{
    if (type < 10)
        return CLASS_2D;
    return (type & 1) ? CLASS_HORIZONTAL : CLASS_VERTICAL;
}

/* Register map and cost memories */

struct engine {
    uint64_t base_memory[BASE_WORDS];
    uint64_t range_memory[RANGE_WORDS];
    uint16_t cost_register[256];
    int enable;
    unsigned pointer;
    unsigned table;
    unsigned lane;
    uint32_t staging;
    int table_error;
    int descriptor_error;
};

static int cost_register_mapped(unsigned offset)
{
    if (offset < 0x40)
        return (offset >> 4) < 3 && (offset & 15) < 9;
    if (offset < 0x80)
        return ((offset - 0x40) >> 4) < 3 && (offset & 3) < 3;
    if (offset < 0xE0)
        return (offset - 0x80) % 32 < 26;
    return offset - 0xE0 < 6;
}

static void register_write(struct engine *engine, unsigned address, uint32_t data)
{
    int running = engine->enable;

    if (address == ADDR_CTRL) {
        engine->enable = data & 1;
        return;
    }
    if (address == ADDR_STATUS) {
        if (data & 2)
            engine->table_error = 0;
        if (data & 4)
            engine->descriptor_error = 0;
        return;
    }
    if (address == ADDR_TABLE_PTR) {
        engine->pointer = data & 0xFF;
        engine->table = (data >> 8) & 1;
        engine->lane = (data >> 9) & 3;
        return;
    }

    if (address == ADDR_TABLE_DATA) {
        if (running) {
            engine->table_error = 1;
            return;
        }
        if ((engine->pointer & 1) == 0) {
            engine->staging = data;
        } else {
            uint64_t word = (uint64_t)data << 32 | engine->staging;
            if (engine->table == 0)
                engine->base_memory[engine->pointer >> 1] = word;
            else
                engine->range_memory[(engine->pointer >> 1) & (RANGE_WORDS - 1)] = word;
        }
        engine->pointer = (engine->pointer + 1) & 0xFF;
        return;
    }

    if (address >= ADDR_EOB_COST && address < 0x200 && cost_register_mapped(address - ADDR_EOB_COST)) {
        if (running) {
            engine->table_error = 1;
            return;
        }
        engine->cost_register[address - ADDR_EOB_COST] = data & COST_MASK;
    }
}

static unsigned base_cost(const struct engine *engine, int size, int context, int level)
{
    return (engine->base_memory[size * BASE_STRIDE + context] >> (16 * level)) & COST_MASK;
}

static unsigned range_cost(const struct engine *engine, int size, int context, int symbol)
{
    return (engine->range_memory[size * RANGE_STRIDE + context] >> (16 * symbol)) & COST_MASK;
}

static unsigned eob_cost(const struct engine *engine, int size, int group)
{
    return engine->cost_register[ADDR_EOB_COST - 0x100 + 16 * size + group - 1];
}

static unsigned base_eob_cost(const struct engine *engine, int size, int context, int level)
{
    return engine->cost_register[ADDR_BASE_EOB - 0x100 + 16 * size + 4 * context + level - 1];
}

static unsigned skip_cost(const struct engine *engine, int size, int context, int skip)
{
    return engine->cost_register[ADDR_SKIP_COST - 0x100 + 32 * size + 2 * context + skip];
}

static unsigned dc_sign_cost(const struct engine *engine, int context, int sign)
{
    return engine->cost_register[ADDR_DC_SIGN - 0x100 + 2 * context + sign];
}

/* Descriptor */

struct descriptor {
    int size_code;
    int count;
    int skip_code;
    int dc_code;
    unsigned quant;
    unsigned round;
    unsigned dequant;
    unsigned lambda;
    int type[8];
    unsigned type_cost[8];

    int size;
    int n;
    int skip_context;
    int dc_context;
    int reserved_code;
};

static void decode_descriptor(const uint64_t beat[4], struct descriptor *desc)
{
    desc->size_code = beat[0] & 3;
    desc->count = ((beat[0] >> 2) & 7) + 1;
    desc->skip_code = (beat[0] >> 5) & 15;
    desc->dc_code = (beat[0] >> 9) & 3;
    desc->quant = (beat[0] >> 16) & 0xFFFF;
    desc->round = (beat[0] >> 32) & 0xFFFF;
    desc->dequant = (beat[0] >> 48) & 0xFFFF;
    desc->lambda = beat[1] & 0xFFFF;
    for (int k = 0; k < 8; k++) {
        desc->type[k] = (beat[1] >> (16 + 4 * k)) & 15;
        desc->type_cost[k] = (beat[2 + k / 4] >> (16 * (k % 4))) & COST_MASK;
    }

    desc->size = desc->size_code == 3 ? 2 : desc->size_code;
    desc->n = 4 << desc->size;
    desc->skip_context = desc->skip_code > 12 ? 12 : desc->skip_code;
    desc->dc_context = desc->dc_code > 2 ? 2 : desc->dc_code;
    desc->reserved_code = desc->size_code == 3 || desc->skip_code > 12 || desc->dc_code > 2;
}

static void encode_descriptor(const struct descriptor *desc, uint64_t noise, uint64_t beat[4])
{
    uint64_t types = 0;

    for (int k = 0; k < 8; k++)
        types |= (uint64_t)(desc->type[k] & 15) << (4 * k);

    beat[0] = (uint64_t)(desc->size_code & 3)
            | (uint64_t)((desc->count - 1) & 7) << 2
            | (uint64_t)(desc->skip_code & 15) << 5
            | (uint64_t)(desc->dc_code & 3) << 9
            | (noise & 0x1F) << 11
            | (uint64_t)(desc->quant & 0xFFFF) << 16
            | (uint64_t)(desc->round & 0xFFFF) << 32
            | (uint64_t)(desc->dequant & 0xFFFF) << 48;
    beat[1] = (uint64_t)(desc->lambda & 0xFFFF)
            | types << 16
            | ((noise >> 5) & 0xFFFF) << 48;
    beat[2] = 0;
    beat[3] = 0;
    for (int k = 0; k < 8; k++)
        beat[2 + k / 4] |= (uint64_t)(desc->type_cost[k] & COST_MASK) << (16 * (k % 4));
}

/* Contexts */

static const int base_neighbor[3][5][2] = {
    { {0, 1}, {1, 0}, {1, 1}, {0, 2}, {2, 0} },
    { {0, 1}, {1, 0}, {0, 2}, {0, 3}, {0, 4} },
    { {0, 1}, {1, 0}, {2, 0}, {3, 0}, {4, 0} },
};

static const int range_neighbor[3][3][2] = {
    { {0, 1}, {1, 0}, {1, 1} },
    { {0, 1}, {1, 0}, {0, 2} },
    { {0, 1}, {1, 0}, {2, 0} },
};

struct level_map {
    int n;
    int level[16][16];
    int walked[16][16];
};

/* A neighbor that the reverse walk has not reached would mean the scan and
   the context template disagree, so the model stops rather than read it. */
static int neighbor(const struct level_map *map, int r, int c)
{
    if (r >= map->n || c >= map->n)
        return 0;
    if (!map->walked[r][c])
        fail("context neighbor read before it was walked", NULL);
    return map->level[r][c];
}

static int base_context(const struct level_map *map, int class, int r, int c)
{
    int sum = 0;
    int magnitude;

    for (int k = 0; k < 5; k++) {
        int m = neighbor(map, r + base_neighbor[class][k][0], c + base_neighbor[class][k][1]);
        sum += m < 3 ? m : 3;
    }
    magnitude = (sum + 1) >> 1;
    if (magnitude > 4)
        magnitude = 4;

    if (class == CLASS_2D) {
        if (r == 0 && c == 0)
            return 0;
        if (r + c < 2)
            return magnitude + 1;
        if (r + c < 4)
            return magnitude + 6;
        return magnitude + 21;
    }
    if (class == CLASS_HORIZONTAL)
        return magnitude + 26 + 5 * (c < 2 ? c : 2);
    return magnitude + 26 + 5 * (r < 2 ? r : 2);
}

static int range_context(const struct level_map *map, int class, int r, int c)
{
    int sum = 0;
    int magnitude;
    int near;

    for (int k = 0; k < 3; k++)
        sum += neighbor(map, r + range_neighbor[class][k][0], c + range_neighbor[class][k][1]);
    magnitude = (sum + 1) >> 1;
    if (magnitude > 6)
        magnitude = 6;

    if (r == 0 && c == 0)
        return magnitude;
    if (class == CLASS_2D)
        near = r < 2 && c < 2;
    else if (class == CLASS_HORIZONTAL)
        near = c == 0;
    else
        near = r == 0;
    return magnitude + (near ? 7 : 14);
}

static int eob_group(int eob)
{
    int k = 0;

    if (eob <= 2)
        return eob;
    while ((1 << (k + 1)) < eob)
        k++;
    return k + 2;
}

static int eob_context(int index, int area)
{
    if (index == 0)
        return 0;
    if (index <= area / 8)
        return 1;
    if (index <= area / 4)
        return 2;
    return 3;
}

/* Candidate evaluation */

struct result {
    uint64_t rate;
    uint64_t dist;
    uint64_t cost;
    int eob;
    int large_levels;
};

static uint64_t range_rate(const struct engine *engine, int size, int context, int level)
{
    int k = level - 3 < 12 ? level - 3 : 12;
    int q = k / 3 < 4 ? k / 3 : 4;
    uint64_t rate = (uint64_t)q * range_cost(engine, size, context, 3);

    if (k < 12)
        rate += range_cost(engine, size, context, k - 3 * q);
    return rate;
}

static uint64_t golomb_rate(int level)
{
    int bits = 0;

    for (int v = level - 14; v; v >>= 1)
        bits++;
    return (uint64_t)(2 * bits - 1) * 512;
}

static struct result evaluate(const struct engine *engine, const struct descriptor *desc,
                              int candidate, const int16_t *coef)
{
    int n = desc->n;
    int area = n * n;
    int size = desc->size;
    int class = transform_class(desc->type[candidate]);
    const int *scan = scan_order[size][class];
    int level[256];
    struct level_map map;
    uint64_t lane_rate = 0;
    struct result result = { 0, 0, 0, 0, 0 };

    /* quantize, dequantize, distortion */
    for (int i = 0; i < area; i++) {
        int64_t a = coef[i] < 0 ? -(int64_t)coef[i] : coef[i];
        int64_t q = ((a + desc->round) * desc->quant) >> 16;
        int64_t dq;
        int64_t error;

        if (q > LEVEL_MAX)
            q = LEVEL_MAX;
        dq = q * desc->dequant;
        if (dq > DEQUANT_MAX)
            dq = DEQUANT_MAX;
        error = a - dq;
        result.dist += (uint64_t)(error * error);
        level[i] = (int)q;
        if (q)
            result.eob = i + 1;
        if (q > 15)
            result.large_levels++;
    }

    /* reverse walk, lane rate */
    memset(&map, 0, sizeof map);
    map.n = n;
    for (int i = area - 1; i >= 0; i--) {
        int r = scan[i] / n;
        int c = scan[i] % n;
        int value = level[i];

        if (i < result.eob - 1)
            lane_rate += base_cost(engine, size, base_context(&map, class, r, c), value < 3 ? value : 3);
        if (i < result.eob && value >= 3)
            lane_rate += range_rate(engine, size, range_context(&map, class, r, c), value);
        if (value >= 15)
            lane_rate += golomb_rate(value);
        if (value > 0 && i > 0)
            lane_rate += SIGN_COST;

        map.level[r][c] = value < 15 ? value : 15;
        map.walked[r][c] = 1;
    }

    /* rate completion */
    if (result.eob == 0) {
        result.rate = skip_cost(engine, size, desc->skip_context, 1);
    } else {
        int group = eob_group(result.eob);
        int last = level[result.eob - 1];

        result.rate = skip_cost(engine, size, desc->skip_context, 0)
                    + desc->type_cost[candidate]
                    + eob_cost(engine, size, group)
                    + (uint64_t)SIGN_COST * (group > 2 ? group - 2 : 0)
                    + base_eob_cost(engine, size, eob_context(result.eob - 1, area), last < 3 ? last : 3)
                    + lane_rate;
        if (level[0] > 0)
            result.rate += dc_sign_cost(engine, desc->dc_context, coef[0] < 0);
    }

    if (evaluations++ == 0) {
        if (perturb == PERTURB_RATE)
            result.rate += 1;
        if (perturb == PERTURB_DIST)
            result.dist += (uint64_t)1 << 39;
    }

    result.cost = ((result.rate * desc->lambda + 256) >> 9) + 128 * result.dist;
    return result;
}

/* Beats to records */

struct record {
    uint64_t high;
    uint64_t low;
};

struct summary {
    long blocks;
    long by_size[4];
    long by_count[9];
    long candidates;
    long by_class[3];
    long zero_candidates;
    long large_levels;
    long reserved_blocks;
    long tie_blocks;
    uint64_t max_rate;
    uint64_t max_dist;
    uint64_t max_cost;
};

static struct record make_record(int index, int type, const struct result *winner)
{
    uint64_t rate = winner->rate & 0xFFFFFF;
    uint64_t dist = winner->dist & (((uint64_t)1 << 39) - 1);
    uint64_t cost = winner->cost & (((uint64_t)1 << 48) - 1);
    struct record record;

    record.low = (uint64_t)(index & 7)
               | (uint64_t)(type & 15) << 3
               | (uint64_t)(winner->eob & 0x1FF) << 7
               | rate << 16
               | (dist & 0xFFFFFF) << 40;
    record.high = dist >> 24 | cost << 15;
    return record;
}

static size_t run_beats(struct engine *engine, const uint64_t *beat, size_t beats,
                        struct record **records_out, FILE *stats, struct summary *summary)
{
    struct record *records = NULL;
    size_t capacity = 0;
    size_t count = 0;
    size_t position = 0;

    memset(summary, 0, sizeof *summary);
    while (position < beats) {
        struct descriptor desc;
        struct result result[8];
        int16_t coef[256];
        int best = 0;
        int area;
        int ties = 0;

        if (beats - position < 4)
            fail("beats end inside a descriptor", NULL);
        decode_descriptor(&beat[position], &desc);
        position += 4;
        area = desc.n * desc.n;
        if (desc.reserved_code)
            engine->descriptor_error = 1;

        for (int k = 0; k < desc.count; k++) {
            if (beats - position < (size_t)area / 4)
                fail("beats end inside a candidate", NULL);
            for (int i = 0; i < area; i++)
                coef[i] = (int16_t)(uint16_t)(beat[position + i / 4] >> (16 * (i % 4)));
            position += area / 4;

            result[k] = evaluate(engine, &desc, k, coef);
            if (result[k].cost < result[best].cost)
                best = k;

            summary->candidates++;
            summary->by_class[transform_class(desc.type[k])]++;
            if (result[k].eob == 0)
                summary->zero_candidates++;
            summary->large_levels += result[k].large_levels;
            if (result[k].rate > summary->max_rate)
                summary->max_rate = result[k].rate;
            if (result[k].dist > summary->max_dist)
                summary->max_dist = result[k].dist;
            if (result[k].cost > summary->max_cost)
                summary->max_cost = result[k].cost;
            if (stats)
                fprintf(stats, "%zu %d %d %d %" PRIu64 " %" PRIu64 " %" PRIu64 "\n", count, k,
                        desc.type[k], result[k].eob, result[k].rate, result[k].dist, result[k].cost);
        }

        for (int k = 0; k < desc.count; k++)
            if (k != best && result[k].cost == result[best].cost)
                ties++;
        summary->blocks++;
        summary->by_size[desc.size_code]++;
        summary->by_count[desc.count]++;
        summary->reserved_blocks += desc.reserved_code;
        summary->tie_blocks += ties > 0;

        records = grow(records, &capacity, count + 1, sizeof *records);
        records[count++] = make_record(best, desc.type[best], &result[best]);
    }

    *records_out = records;
    return count;
}

/* Files */

static uint64_t *read_hex_file(const char *path, int digits, size_t *count)
{
    FILE *file = fopen(path, "r");
    char line[256];
    uint64_t *value = NULL;
    size_t capacity = 0;
    size_t read = 0;
    long expected = -1;

    if (!file)
        fail("cannot open", path);
    while (fgets(line, sizeof line, file)) {
        char *text = line;
        char *end;
        uint64_t parsed;

        while (*text == ' ' || *text == '\t')
            text++;
        if (text[0] == '/' && text[1] == '/')
            continue;
        if (*text == '\n' || *text == '\r' || *text == 0)
            continue;
        if (strspn(text, "0123456789abcdefABCDEF") > (size_t)digits)
            fail("value wider than its entry", path);
        parsed = strtoull(text, &end, 16);
        while (*end == ' ' || *end == '\t' || *end == '\r' || *end == '\n')
            end++;
        if (end == text || *end)
            fail("not a hex value", path);

        if (expected < 0) {
            expected = (long)parsed;
            continue;
        }
        value = grow(value, &capacity, read + 1, sizeof *value);
        value[read++] = parsed;
    }
    fclose(file);

    if (expected < 0)
        fail("no entry count", path);
    if ((size_t)expected != read)
        fail("entry count does not match the entries", path);
    *count = read;
    return value;
}

static FILE *open_output(const char *prefix, const char *suffix)
{
    char path[4096];
    FILE *file;

    snprintf(path, sizeof path, "%s%s", prefix, suffix);
    file = fopen(path, "w");
    if (!file)
        fail("cannot write", path);
    return file;
}

static void write_records(FILE *file, const char *header, const struct record *records, size_t count)
{
    fprintf(file, "%s\n", header);
    fprintf(file, "%032zx\n", count);
    for (size_t i = 0; i < count; i++)
        fprintf(file, "%016" PRIx64 "%016" PRIx64 "\n", records[i].high, records[i].low);
}

/* Random numbers, fixed across hosts */

static uint64_t random_state;

static uint64_t random_next(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static unsigned random_below(unsigned limit)
{
    return (unsigned)(random_next() % limit);
}

static unsigned random_between(unsigned low, unsigned high)
{
    return low + random_below(high - low + 1);
}

/* Log-uniform, so that small and large magnitudes are drawn alike. */
static unsigned random_log(unsigned low, unsigned high)
{
    int low_bits = 0;
    int high_bits = 0;
    int bits;
    unsigned value;

    while ((low >> low_bits) > 1)
        low_bits++;
    while ((high >> high_bits) > 1)
        high_bits++;
    bits = low_bits + random_below(high_bits - low_bits + 1);
    value = (1u << bits) + random_below(1u << bits);
    if (value < low)
        value = low;
    if (value > high)
        value = high;
    return value;
}

/* Tables for a case */

static unsigned pick_cost(int kind, int table, int size, int symbol)
{
    unsigned draw = random_below(8);

    if (kind != KIND_EXTREMES)
        return random_below(8192);

    if (table == TABLE_BASE && size == 0 && symbol == 0)
        return 0;
    if (table == TABLE_BASE && size == 2 && symbol == 3)
        return COST_MASK;
    if (table == TABLE_RANGE && size == 0 && symbol == 0)
        return 0;
    if (table == TABLE_RANGE && size == 2 && symbol == 3)
        return COST_MASK;
    if (table == TABLE_EOB && size == 2)
        return COST_MASK;
    if (table == TABLE_SKIP && size == 1 && symbol == 1)
        return COST_MASK;
    if (table == TABLE_SKIP && size == 0 && symbol == 0)
        return 0;
    if (table == TABLE_DC_SIGN && size == 0)
        return 0;
    if (table == TABLE_DC_SIGN && size == 2)
        return COST_MASK;

    if (draw == 0)
        return 0;
    if (draw == 1)
        return COST_MASK;
    return random_below(8192);
}

static uint64_t table_entry(unsigned address, uint32_t data)
{
    return (uint64_t)address << 32 | data;
}

/* Cost registers keep bits 12:0 only, so the extreme case fills the
   upper bits with noise to show that they are dropped. */
static uint64_t cost_register_entry(int kind, unsigned address, unsigned cost)
{
    uint32_t noise = kind == KIND_EXTREMES ? (uint32_t)random_next() & ~COST_MASK : 0;

    return table_entry(address, cost | noise);
}

static size_t make_table_writes(int kind, uint64_t *entry)
{
    size_t count = 0;

    /* base memory, 128 words */
    entry[count++] = table_entry(ADDR_TABLE_PTR, 0x000);
    for (int word = 0; word < BASE_WORDS; word++) {
        unsigned cost[4];
        for (int j = 0; j < 4; j++)
            cost[j] = pick_cost(kind, TABLE_BASE, word / BASE_STRIDE, j);
        entry[count++] = table_entry(ADDR_TABLE_DATA, cost[0] | cost[1] << 16);
        entry[count++] = table_entry(ADDR_TABLE_DATA, cost[2] | cost[3] << 16);
    }

    /* range memory, 64 words */
    entry[count++] = table_entry(ADDR_TABLE_PTR, 0x100);
    for (int word = 0; word < RANGE_WORDS; word++) {
        unsigned cost[4];
        for (int j = 0; j < 4; j++)
            cost[j] = pick_cost(kind, TABLE_RANGE, word / RANGE_STRIDE, j);
        entry[count++] = table_entry(ADDR_TABLE_DATA, cost[0] | cost[1] << 16);
        entry[count++] = table_entry(ADDR_TABLE_DATA, cost[2] | cost[3] << 16);
    }

    /* cost registers */
    for (int s = 0; s < 3; s++)
        for (int group = 1; group <= 9; group++)
            entry[count++] = cost_register_entry(kind, ADDR_EOB_COST + 16 * s + group - 1,
                                                 pick_cost(kind, TABLE_EOB, s, group));
    for (int s = 0; s < 3; s++)
        for (int context = 0; context < 4; context++)
            for (int level = 1; level <= 3; level++)
                entry[count++] = cost_register_entry(kind, ADDR_BASE_EOB + 16 * s + 4 * context + level - 1,
                                                     pick_cost(kind, TABLE_BASE_EOB, s, level));
    for (int s = 0; s < 3; s++)
        for (int context = 0; context < 13; context++)
            for (int skip = 0; skip < 2; skip++)
                entry[count++] = cost_register_entry(kind, ADDR_SKIP_COST + 32 * s + 2 * context + skip,
                                                     pick_cost(kind, TABLE_SKIP, s, skip));
    for (int context = 0; context < 3; context++)
        for (int sign = 0; sign < 2; sign++)
            entry[count++] = cost_register_entry(kind, ADDR_DC_SIGN + 2 * context + sign,
                                                 pick_cost(kind, TABLE_DC_SIGN, context, sign));
    return count;
}

/* Blocks for a case */

struct block {
    struct descriptor desc;
    uint64_t noise;
    int16_t coef[8][256];
};

static struct block blocks[MAX_BLOCKS];
static int block_count;

static int block_area(const struct descriptor *desc)
{
    int n = 4 << (desc->size_code == 3 ? 2 : desc->size_code);

    return n * n;
}

static void realistic_parameters(struct descriptor *desc)
{
    desc->dequant = random_log(4, 1800);
    desc->quant = 65536 / desc->dequant;
    desc->round = desc->dequant * random_between(20, 50) / 100;
    desc->lambda = random_log(32, 65535);
}

static void wide_parameters(struct descriptor *desc)
{
    realistic_parameters(desc);
    if (random_below(2))
        desc->quant = random_below(65536);
    if (random_below(2))
        desc->round = random_below(65536);
    if (random_below(2))
        desc->dequant = random_below(65536);
    if (random_below(2))
        desc->lambda = random_below(65536);
}

static struct block *new_block(int size_code, int count)
{
    struct block *block;
    struct descriptor *desc;

    if (block_count == MAX_BLOCKS)
        fail("too many blocks", NULL);
    block = &blocks[block_count++];
    memset(block, 0, sizeof *block);
    desc = &block->desc;
    desc->size_code = size_code;
    desc->count = count;
    desc->skip_code = random_below(13);
    desc->dc_code = random_below(3);
    for (int k = 0; k < 8; k++) {
        desc->type[k] = random_below(16);
        desc->type_cost[k] = random_below(8192);
    }
    realistic_parameters(desc);
    return block;
}

/* The envelope halves every decay positions, and the product of two
   uniform draws under it favors small magnitudes. */
static void fill_spread(int16_t *coef, int area, unsigned amplitude, unsigned decay, unsigned zero_share)
{
    for (int i = 0; i < area; i++) {
        int halvings = i / decay;
        uint64_t envelope = halvings > 20 ? 0 : ((uint64_t)amplitude >> halvings) * (2 * decay - i % decay) / (2 * decay);
        uint64_t magnitude = ((envelope * random_below(65536)) >> 16) * random_below(65537) >> 16;
        int negative = random_below(2);

        if (random_below(256) < zero_share)
            magnitude = 0;
        if (negative)
            coef[i] = magnitude > 32768 ? -32768 : -(int)magnitude;
        else
            coef[i] = magnitude > 32767 ? 32767 : (int)magnitude;
    }
}

static void fill_realistic(struct block *block)
{
    int area = block_area(&block->desc);
    unsigned step = block->desc.dequant ? block->desc.dequant : 64;
    unsigned amplitude = step * random_log(1, 40);
    unsigned decay = area * random_between(1, 25) / 100 + 1;

    if (amplitude > 65535)
        amplitude = 65535;
    for (int k = 0; k < block->desc.count; k++)
        fill_spread(block->coef[k], area, amplitude * random_between(50, 150) / 100, decay, random_below(160));
}

/* Sparse small levels spread over the whole block, so that a wrong scan
   position or neighbor moves a context and shows in the rate. */
static void fill_sparse(struct block *block, int candidate)
{
    unsigned step = block->desc.dequant;

    for (int i = 0; i < block_area(&block->desc); i++) {
        int level = random_below(3) == 0 ? 1 + random_below(6) : 0;
        int magnitude = level * step + random_below(step / 2 + 1) - step / 4;

        if (magnitude < 0)
            magnitude = 0;
        if (magnitude > 32767)
            magnitude = 32767;
        block->coef[candidate][i] = (int16_t)(random_below(2) ? -magnitude : magnitude);
    }
}

static void fill_constant(struct block *block, int candidate, int value)
{
    for (int i = 0; i < block_area(&block->desc); i++)
        block->coef[candidate][i] = (int16_t)value;
}

static void copy_candidate(struct block *block, int to, int from)
{
    memcpy(block->coef[to], block->coef[from], sizeof block->coef[to]);
}

/* A record shows only the winner, so blocks 24 to 32 carry a single sparse
   candidate of every size and class to expose each scan and template. */
static void gen_mixed(void)
{
    static const int class_type[3] = { 0, 11, 10 };

    for (int b = 0; b < 40; b++) {
        struct block *block;

        if (b >= 12 && b < 24) {
            block = new_block(random_below(4) == 0 ? (b & 1) ^ 1 : b & 1, 1 + random_below(3));
        } else if (b >= 24 && b < 33) {
            block = new_block((b - 24) / 3, 1);
            block->desc.type[0] = class_type[(b - 24) % 3] + 2 * random_below(3);
        } else {
            block = new_block(random_below(3), 1 + random_below(8));
        }
        block->noise = random_next();
        if (random_below(3) == 0)
            wide_parameters(&block->desc);

        if (b >= 24 && b < 33) {
            fill_sparse(block, 0);
        } else if (random_below(4) == 0 && block->desc.quant > 4096) {
            int area = block_area(&block->desc);
            for (int k = 0; k < block->desc.count; k++)
                fill_spread(block->coef[k], area, random_log(1, 32768), area * random_between(2, 60) / 100 + 1, random_below(128));
        } else {
            fill_realistic(block);
        }
    }
}

static void gen_sustained(void)
{
    for (int b = 0; b < 6; b++) {
        struct block *block = new_block(2, 8);
        block->noise = random_next();
        fill_realistic(block);
    }
}

static void set_parameters(struct descriptor *desc, unsigned quant, unsigned round, unsigned dequant, unsigned lambda)
{
    desc->quant = quant;
    desc->round = round;
    desc->dequant = dequant;
    desc->lambda = lambda;
}

static void set_types(struct descriptor *desc, const int *type, unsigned cost)
{
    for (int k = 0; k < desc->count; k++) {
        desc->type[k] = type[k];
        desc->type_cost[k] = cost;
    }
}

static unsigned extreme_value(void)
{
    static const unsigned value[4] = { 0, 1, 65535, 32768 };
    unsigned draw = random_below(6);

    return draw < 4 ? value[draw] : random_below(65536);
}

static void gen_extremes(void)
{
    static const int mixed_types[8] = { 0, 11, 10, 9, 13, 14, 15, 12 };
    static const int same_class[8] = { 0, 1, 2, 3, 4, 5, 6, 7 };
    static const int level_sweep[] = {
        0, 1, 2, 3, 4, 5, 6, 14, 15, 16, 17, 18, 21, 29, 30, 31, 32, 45, 46, 47,
        270, 271, 1000, 16398, 16399, 32767, 32768, 12, 13, 7, 8, 9,
    };
    struct block *block;

    /* full-scale negative coefficients, no dequantizer */
    block = new_block(2, 8);
    block->noise = ~(uint64_t)0;
    set_parameters(&block->desc, 65535, 65535, 0, 65535);
    set_types(&block->desc, mixed_types, COST_MASK);
    for (int k = 0; k < 8; k++)
        fill_constant(block, k, -32768);

    /* full-scale positive coefficients, dequantizer saturates */
    block = new_block(2, 8);
    set_parameters(&block->desc, 65535, 65535, 65535, 65535);
    set_types(&block->desc, mixed_types, COST_MASK);
    for (int k = 0; k < 8; k++)
        fill_constant(block, k, 32767);

    /* alternating full-scale signs, level = |c| - 1 */
    block = new_block(1, 8);
    set_parameters(&block->desc, 65535, 0, 1, 65535);
    for (int k = 0; k < 8; k++)
        for (int i = 0; i < 64; i++)
            block->coef[k][i] = random_below(2) ? 32767 : -32768;

    /* quant 0, candidates 2 and 6 tie on equal distortion */
    block = new_block(1, 8);
    set_parameters(&block->desc, 0, 65535, 65535, 4000);
    set_types(&block->desc, mixed_types, COST_MASK);
    for (int k = 0; k < 8; k++)
        fill_spread(block->coef[k], 64, 30000, 40, 0);
    fill_spread(block->coef[2], 64, 200, 20, 64);
    copy_candidate(block, 6, 2);

    /* zero coefficients with round * quant above 65536 give full levels */
    block = new_block(0, 4);
    set_parameters(&block->desc, 65535, 65535, 65535, 1);
    set_types(&block->desc, mixed_types, 0);

    /* no dequantizer, no rounding */
    block = new_block(1, 6);
    set_parameters(&block->desc, 65535, 0, 0, 300);
    fill_realistic(block);

    /* lambda 0, candidates 1 to 7 tie on distortion whatever their rate */
    block = new_block(1, 8);
    set_parameters(&block->desc, 2048, 16, 32, 0);
    set_types(&block->desc, mixed_types, 100);
    fill_spread(block->coef[1], 64, 2000, 16, 32);
    block->coef[1][63] = 0;
    for (int k = 2; k < 8; k++)
        copy_candidate(block, k, 1);
    copy_candidate(block, 0, 1);
    block->coef[0][63] = 16;

    /* lambda 65535 */
    block = new_block(2, 4);
    block->desc.lambda = 65535;
    fill_realistic(block);

    /* all-zero candidates tie behind one nonzero candidate */
    block = new_block(1, 5);
    set_parameters(&block->desc, 4096, 8, 16, 2000);
    set_types(&block->desc, mixed_types, 500);
    fill_spread(block->coef[0], 64, 30000, 30, 0);

    /* every candidate all zero */
    new_block(2, 8);
    block = new_block(0, 1);
    set_parameters(&block->desc, 0, 0, 0, 0);

    /* level sweep, level = |c| for a dequantizer of 1 */
    block = new_block(2, 3);
    set_parameters(&block->desc, 65535, 1, 1, 700);
    block->desc.type[0] = 4;
    block->desc.type[1] = 13;
    block->desc.type[2] = 14;
    for (int k = 0; k < 3; k++)
        for (int i = 0; i < (int)(sizeof level_sweep / sizeof level_sweep[0]); i++) {
            int magnitude = level_sweep[i];
            int value = (i + k) & 1 ? -magnitude : magnitude;
            block->coef[k][i * 7 + k] = (int16_t)(value < -32768 ? -32768 : value > 32767 ? 32767 : value);
        }

    /* levels that differ on the two sides of the diagonal, one class each */
    for (int class = 0; class < 3; class++) {
        static const int class_type[3] = { 0, 11, 10 };
        block = new_block(0, 1);
        set_parameters(&block->desc, 65535, 1, 1, 2500);
        block->desc.type[0] = class_type[class];
        block->coef[0][0] = 2;
        block->coef[0][1] = -5;
        block->coef[0][5] = 3;
        block->coef[0][9] = 1;
    }

    /* end of block at 1, only DC nonzero */
    block = new_block(0, 4);
    set_parameters(&block->desc, 65535, 1, 1, 900);
    block->coef[0][0] = -1;
    block->coef[1][0] = 2;
    block->coef[2][0] = -3;
    block->coef[3][0] = -20;

    /* end-of-block group and context boundaries */
    block = new_block(1, 8);
    set_parameters(&block->desc, 65535, 1, 1, 1500);
    {
        static const int last[8] = { 1, 7, 8, 9, 15, 16, 17, 63 };
        for (int k = 0; k < 8; k++)
            block->coef[k][last[k]] = (int16_t)(k & 1 ? -(3 + k) : 3 + k);
    }
    block = new_block(2, 8);
    set_parameters(&block->desc, 65535, 1, 1, 1500);
    {
        static const int last[8] = { 2, 3, 4, 32, 33, 64, 65, 255 };
        for (int k = 0; k < 8; k++)
            block->coef[k][last[k]] = (int16_t)(k & 1 ? -40 : 17);
    }

    /* reserved size code runs as 16x16 */
    block = new_block(3, 8);
    fill_realistic(block);

    /* reserved skip and DC sign contexts */
    for (int code = 13; code <= 15; code++) {
        block = new_block(0, 2);
        block->desc.skip_code = code;
        block->desc.dc_code = code == 15 ? 3 : random_below(3);
        fill_realistic(block);
    }
    block = new_block(3, 3);
    block->desc.skip_code = 15;
    block->desc.dc_code = 3;
    block->noise = ~(uint64_t)0;
    fill_realistic(block);

    /* identical candidates 3 and 6 of one class lead the block */
    block = new_block(1, 8);
    set_parameters(&block->desc, 4096, 8, 16, 1200);
    set_types(&block->desc, same_class, 0);
    block->desc.type[3] = 11;
    block->desc.type[6] = 13;
    for (int k = 0; k < 8; k++)
        fill_spread(block->coef[k], 64, 4000, 20, 0);
    fill_spread(block->coef[3], 64, 60, 10, 128);
    copy_candidate(block, 6, 3);

    /* maximal type costs against zero type costs */
    block = new_block(1, 8);
    for (int k = 0; k < 8; k++)
        block->desc.type_cost[k] = k & 1 ? COST_MASK : 0;
    fill_realistic(block);

    /* random extreme parameters and coefficients */
    while (block_count < 32) {
        int area;
        block = new_block(random_below(4), 1 + random_below(8));
        set_parameters(&block->desc, extreme_value(), extreme_value(), extreme_value(), extreme_value());
        block->noise = random_next();
        area = block_area(&block->desc);
        for (int k = 0; k < block->desc.count; k++) {
            unsigned style = random_below(4);
            if (style == 0)
                fill_constant(block, k, random_below(2) ? 32767 : -32768);
            else if (style == 1)
                fill_spread(block->coef[k], area, 65535, area, random_below(200));
            else if (style == 2)
                fill_spread(block->coef[k], area, random_log(1, 32768), area / 8 + 1, 0);
            if (random_below(4) == 0)
                block->coef[k][random_below(area)] = random_below(2) ? 32767 : -32768;
        }
    }
}

static int generate(uint64_t seed, int kind, const char *kind_name, const char *prefix)
{
    static struct engine engine;
    static uint64_t table[1024];
    uint64_t *beat = NULL;
    size_t beat_capacity = 0;
    size_t beat_count = 0;
    size_t table_count;
    struct record *records;
    size_t record_count;
    struct summary summary;
    char header[256];
    FILE *file;

    random_state = seed;
    block_count = 0;
    table_count = make_table_writes(kind, table);
    if (kind == KIND_MIXED)
        gen_mixed();
    else if (kind == KIND_SUSTAINED)
        gen_sustained();
    else
        gen_extremes();

    for (int b = 0; b < block_count; b++) {
        const struct block *block = &blocks[b];
        int area = block_area(&block->desc);
        size_t words = 4 + (size_t)block->desc.count * area / 4;

        beat = grow(beat, &beat_capacity, beat_count + words, sizeof *beat);
        encode_descriptor(&block->desc, block->noise, &beat[beat_count]);
        beat_count += 4;
        for (int k = 0; k < block->desc.count; k++)
            for (int i = 0; i < area; i += 4) {
                uint64_t word = 0;
                for (int j = 0; j < 4; j++)
                    word |= (uint64_t)(uint16_t)block->coef[k][i + j] << (16 * j);
                beat[beat_count++] = word;
            }
    }

    memset(&engine, 0, sizeof engine);
    for (size_t i = 0; i < table_count; i++)
        register_write(&engine, (unsigned)(table[i] >> 32), (uint32_t)table[i]);
    record_count = run_beats(&engine, beat, beat_count, &records, NULL, &summary);

    snprintf(header, sizeof header, "// Generated by txs_model gen --seed %" PRIu64 " --kind %s (make -C model cases)",
             seed, kind_name);

    file = open_output(prefix, ".tables");
    fprintf(file, "%s\n%011zx\n", header, table_count);
    for (size_t i = 0; i < table_count; i++)
        fprintf(file, "%011" PRIx64 "\n", table[i]);
    fclose(file);

    file = open_output(prefix, ".beats");
    fprintf(file, "%s\n%016zx\n", header, beat_count);
    for (size_t i = 0; i < beat_count; i++)
        fprintf(file, "%016" PRIx64 "\n", beat[i]);
    fclose(file);

    file = open_output(prefix, ".records");
    write_records(file, header, records, record_count);
    fclose(file);

    fprintf(stderr, "%s: %ld blocks (4x4 %ld, 8x8 %ld, 16x16 %ld, reserved size %ld), "
            "%ld candidates (2D %ld, horizontal %ld, vertical %ld), %zu beats\n",
            kind_name, summary.blocks, summary.by_size[0], summary.by_size[1], summary.by_size[2],
            summary.by_size[3], summary.candidates, summary.by_class[0], summary.by_class[1],
            summary.by_class[2], beat_count);
    fprintf(stderr, "%s: counts", kind_name);
    for (int c = 1; c <= 8; c++)
        fprintf(stderr, " %d:%ld", c, summary.by_count[c]);
    fprintf(stderr, ", all-zero candidates %ld, levels above 15 %ld, reserved codes %ld blocks, "
            "tied blocks %ld, max R %" PRIu64 ", max D %" PRIu64 ", max cost %" PRIu64 "\n",
            summary.zero_candidates, summary.large_levels, summary.reserved_blocks, summary.tie_blocks,
            summary.max_rate, summary.max_dist, summary.max_cost);

    free(beat);
    free(records);
    return 0;
}

/* Command line */

static void usage(void)
{
    fprintf(stderr,
            "usage: txs_model [--perturb zigzag|rate|dist] run [--stats FILE] TABLES BEATS\n"
            "       txs_model [--perturb zigzag|rate|dist] gen --seed N --kind mixed|sustained|extremes --out PREFIX\n"
            "       txs_model [--perturb zigzag|rate|dist] scan 4|8|16 2d|horizontal|vertical\n");
    exit(2);
}

static int command_run(int argc, char **argv)
{
    static struct engine engine;
    const char *stats_path = NULL;
    FILE *stats = NULL;
    uint64_t *table;
    uint64_t *beat;
    size_t table_count;
    size_t beat_count;
    struct record *records;
    size_t record_count;
    struct summary summary;
    char header[4096];
    int argi = 0;

    if (argi + 1 < argc && strcmp(argv[argi], "--stats") == 0) {
        stats_path = argv[argi + 1];
        argi += 2;
    }
    if (argc - argi != 2)
        usage();

    table = read_hex_file(argv[argi], 11, &table_count);
    beat = read_hex_file(argv[argi + 1], 16, &beat_count);
    for (size_t i = 0; i < table_count; i++)
        register_write(&engine, (unsigned)(table[i] >> 32) & 0xFFF, (uint32_t)table[i]);

    if (stats_path) {
        stats = fopen(stats_path, "w");
        if (!stats)
            fail("cannot write", stats_path);
        fprintf(stats, "// block candidate type eob rate dist cost\n");
    }
    record_count = run_beats(&engine, beat, beat_count, &records, stats, &summary);
    if (stats)
        fclose(stats);

    snprintf(header, sizeof header, "// Generated by txs_model run %s %s", argv[argi], argv[argi + 1]);
    write_records(stdout, header, records, record_count);

    free(table);
    free(beat);
    free(records);
    return 0;
}

static int command_gen(int argc, char **argv)
{
    static const char *kind_name[3] = { "mixed", "sustained", "extremes" };
    const char *seed_text = NULL;
    const char *kind_text = NULL;
    const char *prefix = NULL;
    char *end;
    uint64_t seed;
    int kind = -1;

    for (int i = 0; i + 1 < argc; i += 2) {
        if (strcmp(argv[i], "--seed") == 0)
            seed_text = argv[i + 1];
        else if (strcmp(argv[i], "--kind") == 0)
            kind_text = argv[i + 1];
        else if (strcmp(argv[i], "--out") == 0)
            prefix = argv[i + 1];
        else
            usage();
    }
    if (argc % 2 || !seed_text || !kind_text || !prefix)
        usage();

    seed = strtoull(seed_text, &end, 0);
    if (*end)
        usage();
    for (int k = 0; k < 3; k++)
        if (strcmp(kind_text, kind_name[k]) == 0)
            kind = k;
    if (kind < 0)
        usage();
    return generate(seed, kind, kind_name[kind], prefix);
}

static int command_scan(int argc, char **argv)
{
    static const char *class_name[3] = { "2d", "horizontal", "vertical" };
    int n;
    int size = -1;
    int class = -1;

    if (argc != 2)
        usage();
    n = atoi(argv[0]);
    for (int s = 0; s < 3; s++)
        if (n == 4 << s)
            size = s;
    for (int c = 0; c < 3; c++)
        if (strcmp(argv[1], class_name[c]) == 0)
            class = c;
    if (size < 0 || class < 0)
        usage();

    for (int i = 0; i < n * n; i++)
        printf("%d%c", scan_order[size][class][i], i + 1 < n * n ? ' ' : '\n');
    return 0;
}

int main(int argc, char **argv)
{
    char *argument[64];
    int count = 0;

    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--perturb") == 0 && i + 1 < argc) {
            const char *what = argv[++i];
            if (strcmp(what, "zigzag") == 0)
                perturb = PERTURB_ZIGZAG;
            else if (strcmp(what, "rate") == 0)
                perturb = PERTURB_RATE;
            else if (strcmp(what, "dist") == 0)
                perturb = PERTURB_DIST;
            else
                usage();
        } else {
            if (count == 64)
                usage();
            argument[count++] = argv[i];
        }
    }
    if (count < 1)
        usage();

    build_scans();
    if (strcmp(argument[0], "run") == 0)
        return command_run(count - 1, argument + 1);
    if (strcmp(argument[0], "gen") == 0)
        return command_gen(count - 1, argument + 1);
    if (strcmp(argument[0], "scan") == 0)
        return command_scan(count - 1, argument + 1);
    usage();
    return 2;
}
